`timescale 1ns/1ps

module dispatcher_tb;
  import brx_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int FIFO_DEPTH = 16;
  localparam int IDLE_WAIT = 10000;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_BURSTS = 4096;

  typedef struct {
    logic [15:0] tag;
    int          first;
    int          count;
    bit          complete;
  } burst_t;

  typedef struct {
    int          channel;
    logic [2:0][31:0] header;
    int          headers;
    logic [31:0] symbols [$];
    bit          aborted;
    bit          done;
  } received_t;

  // clock
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // dut
  logic              rst_n = 1'b0;
  logic              clear = 1'b0;
  logic              fifo_valid = 1'b0;
  logic              fifo_read;
  logic [47:0]       fifo_data = '0;
  logic              fifo_empty;
  logic              enable = 1'b1;
  logic [31:0][24:0] formats;
  logic [7:0][31:0]  train_cores;
  logic              record_request;
  logic [10:0]       record_user;
  logic              record_valid = 1'b0;
  logic [63:0]       record_data = '0;
  logic [3:0]        channel_free = '0;
  logic [3:0]        burst_valid;
  logic [3:0]        burst_ready = '0;
  logic [31:0]       burst_data;
  logic              burst_header;
  logic              burst_abort;
  logic              abort_strobe;
  logic              burst_open;
  logic              busy;

  dispatcher dut (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .fifo_valid(fifo_valid),
    .fifo_read(fifo_read),
    .fifo_data(fifo_data),
    .fifo_empty(fifo_empty),
    .enable(enable),
    .formats(formats),
    .train_cores(train_cores),
    .record_request(record_request),
    .record_user(record_user),
    .record_valid(record_valid),
    .record_data(record_data),
    .channel_free(channel_free),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .abort_strobe(abort_strobe),
    .burst_open(burst_open),
    .busy(busy)
  );

  // test settings
  string       test_name;
  int          seed;
  int          ready_percent;
  int          busy_min;
  int          busy_max;
  int          record_latency_max;
  int          errors;
  longint      cycle;

  // stimulus and expectation
  logic [63:0] records [2048];
  logic [15:0] stim_tag [MAX_SAMPLES];
  logic [15:0] stim_i [MAX_SAMPLES];
  logic [15:0] stim_q [MAX_SAMPLES];
  int          stim_gap [MAX_SAMPLES];
  bit          stim_clear [MAX_SAMPLES];
  int          stim_count;
  burst_t      expected [MAX_BURSTS];
  int          expected_count;
  int          expected_aborts;
  logic [31:0] model_symbols [MAX_SAMPLES];
  int          model_start [MAX_BURSTS];
  bit          model_loaded;

  int          cos_table [1024];
  int          sin_table [1024];

  // reference arithmetic, written from the specification
  function automatic int round_half_away(input real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    else
      return -int'($floor(-value + 0.5));
  endfunction

  function automatic longint limit16(input longint value);
    if (value > 32767)
      return 32767;
    else if (value < -32768)
      return -32768;
    else
      return value;
  endfunction

  function automatic longint wide16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint farrow(input longint v_m1, input longint v_0, input longint v_1, input longint v_2,
                                    input longint mu);
    longint a3;
    longint a2;
    longint a1;
    longint t2;
    longint t1;
    longint t0;
    a3 = v_2 - v_m1 + 3 * v_0 - 3 * v_1;
    a2 = 2 * v_m1 - 5 * v_0 + 4 * v_1 - v_2;
    a1 = v_1 - v_m1;
    t2 = ((a3 * mu) >>> 15) + a2;
    t1 = ((t2 * mu) >>> 15) + a1;
    t0 = ((t1 * mu) >>> 15) + 2 * v_0;
    return limit16(t0 >>> 1);
  endfunction

  // symbol k of a burst, from the samples that it has received
  function automatic logic [31:0] reference_symbol(input int burst, input int k);
    logic [24:0] format;
    logic [63:0] record;
    longint      phase;
    longint      freq;
    longint      step;
    longint      u_i [$];
    longint      u_q [$];
    longint      mu;
    int          whole;
    int          index;
    longint      v_i [4];
    longint      v_q [4];
    format = formats[expected[burst].tag[4:0]];
    record = records[expected[burst].tag[15:5]];
    step = format[24] ? 64'h20_0000 : 64'h10_0000;
    phase = 0;
    freq = (wide16(record[31:16]) << 8) & 64'hff_ffff;
    for (int n = 0; n < expected[burst].count; n++) begin
      longint x_i;
      longint x_q;
      longint c;
      longint s;
      x_i = wide16(stim_i[expected[burst].first + n]);
      x_q = wide16(stim_q[expected[burst].first + n]);
      c = cos_table[phase >> 14];
      s = sin_table[phase >> 14];
      u_i.push_back(limit16((x_i * c + x_q * s) >>> 15));
      u_q.push_back(limit16((x_q * c - x_i * s) >>> 15));
      phase = (phase + freq + step) & 64'hff_ffff;
      freq = (freq + wide16(record[47:32])) & 64'hff_ffff;
    end
    whole = int'(record[15]);
    mu = longint'(record[14:0]);
    for (int m = 0; m < 4; m++) begin
      index = 2 * k + whole + m - 1;
      v_i[m] = (index >= 0 && index < expected[burst].count) ? u_i[index] : 0;
      v_q[m] = (index >= 0 && index < expected[burst].count) ? u_q[index] : 0;
    end
    return {16'(farrow(v_q[0], v_q[1], v_q[2], v_q[3], mu)), 16'(farrow(v_i[0], v_i[1], v_i[2], v_i[3], mu))};
  endfunction

  function automatic int burst_length(input logic [15:0] tag);
    return int'(formats[tag[4:0]][7:0]) + 1;
  endfunction

  // symbols that a burst cut after count samples still sends
  function automatic int partial_symbols(input int burst);
    int whole;
    whole = int'(records[expected[burst].tag[15:5]][15]);
    if (expected[burst].count < 3 + whole)
      return 0;
    return (expected[burst].count - 3 - whole) / 2 + 1;
  endfunction

  // framing of the stimulus, as the specification gives it
  task automatic frame_stimulus();
    bit open;
    expected_count = 0;
    expected_aborts = 0;
    open = 0;
    for (int n = 0; n < stim_count; n++) begin
      if (open && (stim_clear[n] || stim_gap[n] >= IDLE_WAIT || stim_tag[n] != expected[expected_count-1].tag)) begin
        open = 0;
        expected_aborts++;
      end
      if (!open) begin
        expected[expected_count].tag = stim_tag[n];
        expected[expected_count].first = n;
        expected[expected_count].count = 0;
        expected[expected_count].complete = 0;
        expected_count++;
        open = 1;
      end
      expected[expected_count-1].count++;
      if (expected[expected_count-1].count == 2 * burst_length(stim_tag[n])) begin
        expected[expected_count-1].complete = 1;
        open = 0;
      end
    end
    if (open)
      expected_aborts++;
  endtask

  // stimulus builders
  task automatic random_configuration();
    for (int s = 0; s < 32; s++) begin
      int length;
      case ($urandom_range(0, 5))
        0: length = $urandom_range(1, 8);
        1: length = 256;
        2: length = 148;
        3: length = $urandom_range(26, 64);
        default: length = $urandom_range(9, 256);
      endcase
      formats[s] = {$urandom_range(0, 1) == 1, 5'd0, 3'($urandom_range(0, 7)), 8'($urandom_range(0, 255)), 8'(length - 1)};
    end
    for (int t = 0; t < 8; t++)
      train_cores[t] = $urandom;
    for (int u = 0; u < 2048; u++)
      records[u] = {$urandom, $urandom};
  endtask

  task automatic add_burst(input logic [15:0] tag, input int samples, input int gap_max);
    for (int n = 0; n < samples; n++) begin
      stim_tag[stim_count] = tag;
      stim_i[stim_count] = 16'($urandom);
      stim_q[stim_count] = 16'($urandom);
      stim_gap[stim_count] = (gap_max == 0) ? 0 : $urandom_range(0, gap_max);
      stim_clear[stim_count] = 0;
      stim_count++;
    end
  endtask

  function automatic logic [15:0] random_tag(input int bursts_so_far);
    return {11'(bursts_so_far * 37 + $urandom_range(0, 36)), 5'($urandom_range(0, 31))};
  endfunction

  task automatic build_random();
    int bursts;
    random_configuration();
    formats[3] = {1'b0, 5'd0, 3'd1, 8'd10, 8'd99};
    stim_count = 0;
    bursts = 0;
    repeat (60) begin
      logic [15:0] tag;
      int          length;
      int          samples;
      tag = random_tag(bursts);
      length = burst_length(tag);
      samples = 2 * length;
      case ($urandom_range(0, 9))
        0: samples = $urandom_range(1, 2 * length);
        1: samples = 1;
        default: ;
      endcase
      add_burst(tag, samples, $urandom_range(0, 3));
      bursts++;
    end
    // an idle gap and a clear, each in the middle of a burst
    for (int e = 0; e < 2; e++) begin
      logic [15:0] tag;
      int          at;
      tag = {11'(2000 + e), 5'd3};
      add_burst(tag, 60, 1);
      at = stim_count;
      add_burst(tag, 140, 1);
      if (e == 0)
        stim_gap[at] = IDLE_WAIT;
      else
        stim_clear[at] = 1;
    end
  endtask

  task automatic build_stream();
    random_configuration();
    formats[0] = {1'b0, 5'd0, 3'd2, 8'd115, 8'd255};
    formats[1] = {1'b1, 5'd0, 3'd5, 8'd61, 8'd147};
    stim_count = 0;
    for (int b = 0; b < 24; b++)
      add_burst({11'(b * 13 + 1), 5'(b % 6 == 5)}, 2 * burst_length({11'd0, 5'(b % 6 == 5)}), 0);
  endtask

  task automatic build_disable();
    random_configuration();
    formats[7] = {1'b0, 5'd0, 3'd0, 8'd20, 8'd63};
    stim_count = 0;
    add_burst({11'd5, 5'd7}, 128, 0);
    add_burst({11'd6, 5'd7}, 50, 0);
  endtask

  task automatic load_case(input string folder);
    logic [47:0] config_words [4096];
    logic [63:0] sample_words [MAX_SAMPLES];
    logic [31:0] sizes [9];
    string       expect_file;
    for (int s = 0; s < 32; s++)
      formats[s] = 25'd0;
    train_cores = '0;
    for (int u = 0; u < 2048; u++)
      records[u] = 64'd0;
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh({folder, "/config.hex"}, config_words, 0, sizes[0] - 1);
    $readmemh({folder, "/samples.hex"}, sample_words, 0, sizes[1] - 1);
    for (int w = 0; w < int'(sizes[0]); w++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = config_words[w][47:32];
      data = config_words[w][31:0];
      if (address >= 16'h0020 && address < 16'h0040)
        formats[address - 16'h0020] = data[24:0];
      else if (address >= 16'h0040 && address < 16'h0048)
        train_cores[address - 16'h0040] = data;
      else if (address >= 16'h1000 && address < 16'h2000) begin
        if (address[0])
          records[(address - 16'h1000) >> 1][63:32] = data;
        else
          records[(address - 16'h1000) >> 1][31:0] = data;
      end
    end
    stim_count = int'(sizes[1]);
    for (int n = 0; n < stim_count; n++) begin
      stim_gap[n] = (sample_words[n][63:48] == 16'hffff) ? IDLE_WAIT : int'(sample_words[n][63:48]);
      stim_tag[n] = sample_words[n][47:32];
      stim_q[n] = sample_words[n][31:16];
      stim_i[n] = sample_words[n][15:0];
      stim_clear[n] = 0;
    end
    model_loaded = 0;
    if ($value$plusargs("expect=%s", expect_file)) begin
      $readmemh(expect_file, model_symbols);
      model_loaded = 1;
    end
  endtask

  // sample source and FIFO model
  logic [47:0] fifo [$];
  int          next_sample;
  longint      release_cycle;
  bit          source_hold;

  assign fifo_empty = ~fifo_valid;

  always @(posedge clk) begin
    if (fifo_read) begin
      if (!fifo_valid) begin
        $display("ERROR ", "read from an empty FIFO");
        errors++;
      end else begin
        void'(fifo.pop_front());
      end
    end
    if (rst_n && !source_hold && next_sample < stim_count && fifo.size() < FIFO_DEPTH
        && cycle >= release_cycle) begin
      fifo.push_back({stim_tag[next_sample], stim_q[next_sample], stim_i[next_sample]});
      next_sample++;
      if (next_sample < stim_count)
        release_cycle = cycle + 1 + stim_gap[next_sample];
    end
    fifo_valid <= (fifo.size() != 0);
    fifo_data <= (fifo.size() != 0) ? fifo[0] : 48'd0;
  end

  // user records
  int record_wait;

  always @(posedge clk) begin
    record_valid <= 1'b0;
    if (record_request && !record_valid) begin
      if (record_wait == 0) begin
        record_valid <= 1'b1;
        record_data <= records[record_user];
        record_wait <= $urandom_range(2, record_latency_max);
      end else begin
        record_wait <= record_wait - 1;
      end
    end
  end

  // channels: two buffers each, one loading at a time, busy for a while after loading
  int        buffer_state [4][2];
  int        buffer_timer [4][2];
  int        load_pointer [4];
  int        loading_entry [4];
  int        symbols_expected [4];
  received_t received [$];
  int        checked;
  int        aborts_seen;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      bit accept;
      accept = burst_valid[c] && burst_ready[c];
      if (accept) begin
        int b;
        b = load_pointer[c];
        if (buffer_state[c][b] != 1) begin
          received_t entry;
          if (!burst_header || burst_abort || !channel_free[c]) begin
            $display("ERROR ", "channel %0d: burst started without a free buffer or a header", c);
            errors++;
          end
          entry.channel = c;
          entry.header[0] = burst_data;
          entry.headers = 1;
          entry.aborted = 0;
          entry.done = 0;
          received.push_back(entry);
          loading_entry[c] = received.size() - 1;
          symbols_expected[c] = int'(burst_data[23:16]) + 1;
          buffer_state[c][b] = 1;
        end else begin
          received_t entry;
          entry = received[loading_entry[c]];
          if (burst_abort) begin
            entry.aborted = 1;
            entry.done = 1;
            buffer_state[c][b] = 0;
          end else if (entry.headers < 3) begin
            if (!burst_header) begin
              $display("ERROR ", "channel %0d: symbol before the third header word", c);
              errors++;
            end
            entry.header[entry.headers] = burst_data;
            entry.headers++;
          end else begin
            if (burst_header) begin
              $display("ERROR ", "channel %0d: header flag on a symbol", c);
              errors++;
            end
            entry.symbols.push_back(burst_data);
            if (entry.symbols.size() == symbols_expected[c]) begin
              entry.done = 1;
              buffer_state[c][b] = 2;
              buffer_timer[c][b] = $urandom_range(busy_min, busy_max);
              load_pointer[c] = 1 - b;
            end
          end
          received[loading_entry[c]] = entry;
        end
      end
      for (int b = 0; b < 2; b++)
        if (buffer_state[c][b] == 2) begin
          if (buffer_timer[c][b] == 0)
            buffer_state[c][b] = 0;
          else
            buffer_timer[c][b]--;
        end
      channel_free[c] <= (buffer_state[c][load_pointer[c]] == 0);
      burst_ready[c] <= (buffer_state[c][load_pointer[c]] != 2) && ($urandom_range(1, 100) <= ready_percent);
    end
  end

  // checks of finished bursts, in input order
  task automatic check_burst(input int index);
    received_t   got;
    logic [15:0] tag;
    int          length;
    int          sent;
    got = received[index];
    if (index >= expected_count) begin
      $display("ERROR ", "burst %0d was not expected", index);
      errors++;
      return;
    end
    tag = expected[index].tag;
    length = burst_length(tag);
    if (got.header[0] != {7'd0, formats[tag[4:0]][24], formats[tag[4:0]][7:0], tag}
        || got.header[1] != {24'd0, formats[tag[4:0]][15:8]}
        || got.header[2] != train_cores[formats[tag[4:0]][18:16]]) begin
      $display("ERROR ", "burst %0d (tag %h): header %h %h %h", index, tag, got.header[0], got.header[1], got.header[2]);
      errors++;
    end
    if (expected[index].complete == got.aborted) begin
      $display("ERROR ", "burst %0d (tag %h): aborted %0d, expected complete %0d", index, tag, got.aborted,
             expected[index].complete);
      errors++;
      return;
    end
    sent = got.symbols.size();
    if (got.aborted ? (sent != partial_symbols(index)) : (sent != length)) begin
      $display("ERROR ", "burst %0d (tag %h): %0d symbols sent", index, tag, sent);
      errors++;
      return;
    end
    for (int k = 0; k < sent; k++) begin
      logic [31:0] want;
      want = reference_symbol(index, k);
      if (model_loaded && expected[index].complete && model_symbols[model_start[index] + k] != want) begin
        $display("ERROR ", "burst %0d symbol %0d: model %h, reference %h", index, k, model_symbols[model_start[index] + k], want);
        errors++;
      end
      if (got.symbols[k] != want) begin
        $display("ERROR ", "burst %0d (tag %h) symbol %0d: got %h, expected %h", index, tag, k, got.symbols[k], want);
        errors++;
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    while (checked < received.size() && received[checked].done) begin
      check_burst(checked);
      checked++;
    end
    if (abort_strobe)
      aborts_seen++;
  end

  // throughput of the read side
  longint reads;
  longint first_read_cycle;
  longint last_read_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_read) begin
      if (reads == 0)
        first_read_cycle <= cycle;
      last_read_cycle <= cycle;
      reads <= reads + 1;
    end
  end

  // run
  task automatic finish(input string reason);
    if (reason != "")
      $display("BENCH FAIL %s", reason);
    else if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    longint limit;
    string  folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = round_half_away(32767.0 * $cos(2.0 * PI * k / 1024.0));
      sin_table[k] = round_half_away(32767.0 * $sin(2.0 * PI * k / 1024.0));
    end
    ready_percent = 85;
    busy_min = 20;
    busy_max = 1500;
    record_latency_max = 6;
    errors = 0;
    cycle = 0;
    next_sample = 0;
    release_cycle = 0;
    source_hold = 0;
    record_wait = 3;
    checked = 0;
    aborts_seen = 0;
    reads = 0;
    for (int c = 0; c < 4; c++) begin
      load_pointer[c] = 0;
      buffer_state[c][0] = 0;
      buffer_state[c][1] = 0;
    end

    case (test_name)
      "random": build_random();
      "stream": begin
        build_stream();
        ready_percent = 100;
        busy_min = 0;
        busy_max = 0;
        record_latency_max = 4;
      end
      "disable": build_disable();
      "case": begin
        if (!$value$plusargs("case=%s", folder))
          folder = "tests/cases/mixed";
        load_case(folder);
        ready_percent = 95;
        busy_min = 0;
        busy_max = 600;
      end
      default: finish({"unknown test ", test_name});
    endcase
    frame_stimulus();
    if (model_loaded) begin
      int position;
      position = 0;
      for (int b = 0; b < expected_count; b++) begin
        model_start[b] = position;
        if (expected[b].complete)
          position += burst_length(expected[b].tag);
      end
    end
    release_cycle = stim_gap[0];
    $display("test %s: %0d samples, %0d bursts, %0d aborts expected", test_name, stim_count, expected_count,
             expected_aborts);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    limit = 400000;
    fork
      begin
        // events: a clear waits for the FIFO to drain, as the top does for a sample-side reset
        for (int n = 0; n < stim_count; n++)
          if (stim_clear[n]) begin
            wait (next_sample == n);
            source_hold = 1;
            wait (fifo.size() == 0);
            repeat (20) @(posedge clk);
            clear <= 1'b1;
            repeat (3) @(posedge clk);
            clear <= 1'b0;
            repeat (5) @(posedge clk);
            source_hold = 0;
          end
        if (test_name == "disable") begin
          wait (next_sample == stim_count && fifo.size() == 0);
          repeat (3) @(posedge clk);
          enable <= 1'b0;
        end
        wait (next_sample == stim_count && fifo.size() == 0 && !busy && checked == received.size());
        repeat (20) @(posedge clk);
      end
      begin
        wait (cycle == limit);
        finish("watchdog");
      end
    join_any

    if (checked != expected_count) begin
      $display("ERROR ", "%0d bursts checked of %0d", checked, expected_count);
      errors++;
    end
    if (aborts_seen != expected_aborts) begin
      $display("ERROR ", "%0d aborts counted, %0d expected", aborts_seen, expected_aborts);
      errors++;
    end
    if (burst_open || busy) begin
      $display("ERROR ", "dispatcher not idle at the end");
      errors++;
    end
    if (test_name == "stream")
      $display("FIGURE samples_per_cycle %0.4f", real'(reads - 1) / real'(last_read_cycle - first_read_cycle));
    finish("");
  end

endmodule
