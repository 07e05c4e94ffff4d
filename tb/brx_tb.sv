`timescale 1ns/1ps

module brx_tb;

  // case sizes
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_BURSTS = 256;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_EVENTS = 16;
  localparam int MAX_PRINTED = 25;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_BURST_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_GAIN_TRACK0 = 16'h0008;
  localparam logic [15:0] ADDR_GAIN_TRACK1 = 16'h0009;
  localparam logic [15:0] ADDR_FORMAT = 16'h0020;
  localparam logic [15:0] ADDR_TRAIN = 16'h0040;
  localparam logic [15:0] ADDR_RECORD = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;
  localparam logic [31:0] FORMAT_BITS = 32'h0107_ffff;
  localparam logic [31:0] STATUS_ENABLE = 32'h1;
  localparam logic [31:0] STATUS_WRITE_IGNORED = 32'h2;
  localparam logic [31:0] STATUS_CORE_READY = 32'h4;
  localparam logic [31:0] STATUS_DRAINED = 32'h8;

  // acknowledge limits in clk_cfg cycles
  localparam int CFG_LIMIT = 4;
  localparam int CORE_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 40000;

  // timing of the stimulus
  localparam real CHN_PERIOD = 10.416;
  localparam real CFG_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int IDLE_GAP_CYCLES = 10000;
  localparam int CLEAR_CYCLES = 512;
  localparam int DRAIN_PAUSE = 200;
  localparam real IDLE_STRETCH_NS = 20000.0;
  localparam int STEADY_FIRST_BURST = 7;
  localparam int STEADY_LAST_BURST = 39;

  // out_ready is held at 0 over the first eight bursts, which the case spaces so that they fill the
  // channels in pairs
  localparam int FILL_BURSTS = 8;
  localparam int FILL_MARGIN = 500;

  // inputs change this long after an edge, because Verilator lets flops take a value that a process
  // waiting on the same edge assigns, even with a non-blocking assignment
  localparam real DRIVE_DELAY = 1.0;

  localparam int NOT_SEEN = 0;
  localparam int OPEN = 1;
  localparam int DONE = 2;
  localparam int CUT = 3;

  logic clk_core = 1'b0;
  logic clk_chn = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_chn_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [15:0] in_tag = '0;

  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_soft;
  logic [15:0] out_tag;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  brx dut (
    .clk_core(clk_core),
    .clk_chn(clk_chn),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_chn_n(rst_chn_n),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_soft(out_soft),
    .out_tag(out_tag),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "workload";
  string case_name = "workload";
  logic [31:0] sizes [9];
  logic [47:0] config_entry [MAX_CONFIG];
  logic [63:0] sample_entry [MAX_SAMPLES];
  logic [31:0] burst_entry [MAX_BURSTS];
  logic [63:0] soft_entry [MAX_WORDS];
  logic [79:0] record_entry [MAX_RECORDS];
  logic [31:0] event_entry [MAX_EVENTS];
  int config_count = 0;
  int sample_count = 0;
  int burst_count = 0;
  int word_count = 0;
  int record_count = 0;
  int expected_aborts = 0;
  int event_index = 0;
  int replay_count = 0;
  int event_count = 0;
  bit case_ready = 1'b0;

  // resets listed in events.hex, by the sample that follows them
  string event_domain [int];
  int event_sample = 0;

  // expected bursts, several of one tag where a carrier sends more than one
  bit tag_listed [int];
  logic [15:0] expect_tag [MAX_BURSTS];
  int expect_words [MAX_BURSTS];
  int expect_offset [MAX_BURSTS];
  bit expect_optional [MAX_BURSTS];
  int last_sample [MAX_BURSTS];
  int first_sample [MAX_BURSTS];
  int burst_state [MAX_BURSTS];
  int required_count = 0;

  // framing of the stream as the bench sees it
  int frame_first [MAX_BURSTS];
  int frame_last [MAX_BURSTS];
  int frame_count = 0;
  int framed_aborts = 0;
  int aborts_after_gap [int];

  // bench state
  int error_count = 0;
  real core_period = 8.333;
  real taken_time [MAX_SAMPLES];
  int taken_count = 0;
  bit driver_done = 1'b0;
  int host_jobs = 0;
  bit cfg_busy = 1'b0;
  bit enabled = 1'b0;
  bit block_enable = 1'b1;
  bit block_reset = 1'b0;
  bit core_window = 1'b0;
  bit ready_hold = 1'b0;
  bit ready_random = 1'b0;
  int stall_left = 0;
  int open_burst = -1;
  int open_position = 0;
  int done_count = 0;
  int leave_order [MAX_BURSTS];
  int leave_count = 0;
  int required_done = 0;
  int completed_since_reset = 0;
  int unexpected_words = 0;
  bit printed_unexpected [int];
  int cfg_reset_edges = 0;
  bit was_stalled = 1'b0;
  int collision_burst = -1;
  int stall_burst = -1;

  event collision_start;
  bit cfg_released = 1'b0;
  logic [15:0] unmapped [10] = '{16'h0005, 16'h0006, 16'h0007, 16'h000a, 16'h001f, 16'h0048, 16'h0fff, 16'h2000,
                                 16'h8000, 16'hffff};

  // configuration as written
  logic [31:0] format_value [32];
  logic [31:0] train_value [8];
  logic [31:0] gain_value [2];

  // users that no burst of the case touches
  int spare_user = 0;
  int second_user = 0;
  int third_user = 0;
  logic [31:0] spare_lo = '0;
  logic [31:0] spare_hi = '0;
  logic [31:0] second_lo = '0;
  logic [31:0] second_hi = '0;
  bit check_second = 1'b0;
  int collision_user = -1;
  logic [31:0] collision_lo = '0;
  logic [31:0] collision_hi = '0;

  function automatic string time_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR at %s: %s", time_text(), text);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic logic [15:0] record_lo(int user);
    return ADDR_RECORD + 16'(2 * user);
  endfunction

  function automatic logic [15:0] record_hi(int user);
    return ADDR_RECORD + 16'(2 * user + 1);
  endfunction

  function automatic int user_of(logic [15:0] tag);
    return int'(tag[15:5]);
  endfunction

  function automatic bit is_config_register(logic [15:0] address);
    return address == ADDR_GAIN_TRACK0 || address == ADDR_GAIN_TRACK1
        || (address >= ADDR_FORMAT && address < ADDR_FORMAT + 16'd32)
        || (address >= ADDR_TRAIN && address < ADDR_TRAIN + 16'd8);
  endfunction

  function automatic bit is_cfg_domain(logic [15:0] address);
    return address <= ADDR_STATUS || is_config_register(address);
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(CHN_PERIOD / 2.0) clk_chn = ~clk_chn;
  end

  initial begin
    #2.9;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // The scan clock runs at its own period in the register run, with scan_mode low. In the scan_mode
  // run it copies clk_cfg, so that the register driver stays on the edges that clock the port.
  initial begin
    #0.1;
    if (test_name == "registers") begin
      #3.7;
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end else if (test_name == "scan_mode") begin
      #2.8;
      forever #(CFG_PERIOD / 2.0) scan_clk = ~scan_clk;
    end
  end

  // watchdog

  initial begin
    int unsigned limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 3000;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us (%0d of %0d samples taken, %0d of %0d required bursts out)",
                   test_name, limit_us, taken_count, sample_count, required_done, required_count));
    finish_run();
  end

  // case files

  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "registers", "scan_mode": case_name = "mixed";
      default: case_name = test_name;
    endcase
    folder = {"tests/cases/", case_name, "/"};

    $readmemh({folder, "sizes.hex"}, sizes);
    config_count = int'(sizes[0]);
    sample_count = int'(sizes[1]);
    burst_count = int'(sizes[2]);
    word_count = int'(sizes[3]);
    record_count = int'(sizes[4]);
    expected_aborts = int'(sizes[5]);
    event_index = int'(sizes[6]);
    replay_count = int'(sizes[7]);
    event_count = int'(sizes[8]);
    if (config_count > MAX_CONFIG || sample_count > MAX_SAMPLES || burst_count > MAX_BURSTS
        || word_count > MAX_WORDS || record_count > MAX_RECORDS || event_count > MAX_EVENTS || sample_count == 0) begin
      fail($sformatf("case %s does not fit the bench: sizes %p", case_name, sizes));
      finish_run();
    end
    if (config_count > 0)
      $readmemh({folder, "config.hex"}, config_entry, 0, config_count - 1);
    $readmemh({folder, "samples.hex"}, sample_entry, 0, sample_count - 1);
    if (burst_count > 0)
      $readmemh({folder, "bursts.hex"}, burst_entry, 0, burst_count - 1);
    if (word_count > 0)
      $readmemh({folder, "soft.hex"}, soft_entry, 0, word_count - 1);
    if (record_count > 0)
      $readmemh({folder, "records.hex"}, record_entry, 0, record_count - 1);
    if (event_count > 0)
      $readmemh({folder, "events.hex"}, event_entry, 0, event_count - 1);
    for (int k = 0; k < event_count; k++) begin
      int index = int'(event_entry[k][23:0]);
      case (event_entry[k][31:24])
        8'd1: event_domain[index] = "chn";
        8'd2: event_domain[index] = "core";
        8'd3: event_domain[index] = "cfg";
        default: fail($sformatf("case error: event %0d has domain code %0d", k, event_entry[k][31:24]));
      endcase
    end
    $display("test %s on case %s: %0d writes, %0d samples, %0d bursts, %0d words, %0d records, event at %0d",
             test_name, case_name, config_count, sample_count, burst_count, word_count, record_count, event_index);
  endtask

  task automatic index_bursts();
    int offset = 0;
    for (int b = 0; b < burst_count; b++) begin
      expect_tag[b] = burst_entry[b][15:0];
      expect_words[b] = int'(burst_entry[b][23:16]);
      expect_optional[b] = burst_entry[b][24];
      expect_offset[b] = offset;
      offset += expect_words[b];
      first_sample[b] = -1;
      last_sample[b] = -1;
      burst_state[b] = NOT_SEEN;
      if (!expect_optional[b])
        required_count++;
      tag_listed[int'(expect_tag[b])] = 1'b1;
    end
    if (offset != word_count)
      fail($sformatf("case error: bursts.hex gives %0d words, sizes.hex %0d", offset, word_count));
  endtask

  // bursts.hex lists the bursts that give soft values in input order, which are the bursts that the
  // framing completes
  task automatic place_bursts();
    if (frame_count != burst_count) begin
      fail($sformatf("case error: the stream frames to %0d whole bursts, bursts.hex lists %0d", frame_count, burst_count));
      return;
    end
    for (int b = 0; b < burst_count; b++) begin
      first_sample[b] = frame_first[b];
      last_sample[b] = frame_last[b];
      if (sample_entry[frame_first[b]][47:32] != expect_tag[b])
        fail($sformatf("case error: whole burst %0d has tag %04h, bursts.hex %04h", b, sample_entry[frame_first[b]][47:32],
                       expect_tag[b]));
    end
  endtask

  function automatic int next_burst_of(logic [15:0] tag);
    for (int b = 0; b < burst_count; b++)
      if (expect_tag[b] == tag && burst_state[b] == NOT_SEEN)
        return b;
    return -1;
  endfunction

  task automatic shadow_configuration();
    for (int k = 0; k < 32; k++)
      format_value[k] = '0;
    for (int k = 0; k < 8; k++)
      train_value[k] = '0;
    gain_value[0] = '0;
    gain_value[1] = '0;
  endtask

  // the stream framed by length and tag as the dispatcher should frame it gives the throughput window
  // and the abort count expected after each idle gap
  task automatic frame_stream();
    int position = 0;
    int length = 0;
    int aborts = 0;
    logic [15:0] open_tag = '0;
    logic [31:0] formats [32];
    for (int k = 0; k < 32; k++)
      formats[k] = '0;
    for (int k = 0; k < config_count; k++)
      if (config_entry[k][47:32] >= ADDR_FORMAT && config_entry[k][47:32] < ADDR_FORMAT + 16'd32)
        formats[config_entry[k][36:32]] = config_entry[k][31:0];
    for (int n = 0; n < sample_count; n++) begin
      logic [15:0] tag = sample_entry[n][47:32];
      if (n > 0 && n == event_index) begin
        if (test_name == "reset_core" || test_name == "reset_cfg")
          aborts = 0;
        else if (position != 0)
          aborts++;
        position = 0;
      end
      if (event_domain.exists(n)) begin
        if (event_domain[n] != "chn")
          aborts = 0;
        else if (position != 0)
          aborts++;
        position = 0;
      end
      if (n > 0 && sample_entry[n][63:48] == 16'hffff) begin
        if (position != 0)
          aborts++;
        position = 0;
        aborts_after_gap[n] = aborts;
      end
      if (position != 0 && tag != open_tag) begin
        aborts++;
        position = 0;
      end
      if (position == 0) begin
        open_tag = tag;
        length = 2 * (int'(formats[tag[4:0]][7:0]) + 1);
      end
      position++;
      if (position == length) begin
        if (frame_count < MAX_BURSTS) begin
          frame_first[frame_count] = n + 1 - length;
          frame_last[frame_count] = n;
        end
        frame_count++;
        position = 0;
      end
    end
    framed_aborts = aborts;
  endtask

  task automatic choose_spare_users();
    bit used [2048];
    int bank;
    for (int u = 0; u < 2048; u++)
      used[u] = 1'b0;
    for (int n = 0; n < sample_count; n++)
      used[user_of(sample_entry[n][47:32])] = 1'b1;
    for (int r = 0; r < record_count; r++)
      used[int'(record_entry[r][74:64])] = 1'b1;
    bank = user_of(sample_entry[0][47:32]) / 512;
    spare_user = pick_user(used, bank);
    used[spare_user] = 1'b1;
    second_user = pick_user(used, (bank + 1) % 4);
    used[second_user] = 1'b1;
    third_user = pick_user(used, (bank + 2) % 4);
    spare_lo = 32'h5a5a_0000 | 32'(spare_user);
    spare_hi = 32'ha5a5_0000 | 32'(spare_user);
  endtask

  function automatic int pick_user(bit used [2048], int bank);
    for (int u = bank * 512 + 511; u >= bank * 512; u--)
      if (!used[u])
        return u;
    for (int u = 2047; u >= 0; u--)
      if (!used[u])
        return u;
    return 0;
  endfunction

  // register port

  // the first access after rst_cfg_n meets the release synchronizer, so it gets two more cycles
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input int limit, output logic [31:0] read_data);
    int cycles = 0;
    int allowed = cfg_released ? limit + 2 : limit;
    cfg_released = 1'b0;
    if (cfg_busy)
      fail($sformatf("bench: register access to %04h while another is open", address));
    while (cfg_busy)
      @(posedge clk_cfg);
    cfg_busy = 1'b1;
    #(DRIVE_DELAY);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < DRAIN_LIMIT);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for %s of %04h after %0d clk_cfg cycles", write ? "write" : "read", address, cycles));
      finish_run();
    end
    if (cycles > allowed)
      fail($sformatf("%s of %04h acknowledged after %0d clk_cfg cycles, limit %0d", write ? "write" : "read", address, cycles, allowed));
    read_data = cfg_rdata;
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_busy = 1'b0;
  endtask

  function automatic int read_limit(logic [15:0] address);
    return is_cfg_domain(address) ? CFG_LIMIT : CORE_LIMIT;
  endfunction

  function automatic int write_limit(logic [15:0] address);
    if (is_config_register(address))
      return enabled ? CFG_LIMIT : DRAIN_LIMIT;
    return is_cfg_domain(address) ? CFG_LIMIT : CORE_LIMIT;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    if (address == ADDR_CONTROL && data[0])
      block_enable = 1'b0;
    register_access(1'b1, address, data, write_limit(address), unused);
    if (address == ADDR_CONTROL)
      enabled = data[0];
    else if (!enabled && address >= ADDR_FORMAT && address < ADDR_FORMAT + 16'd32)
      format_value[address[4:0]] = data & FORMAT_BITS;
    else if (!enabled && address >= ADDR_TRAIN && address < ADDR_TRAIN + 16'd8)
      train_value[address[2:0]] = data;
    else if (!enabled && (address == ADDR_GAIN_TRACK0 || address == ADDR_GAIN_TRACK1))
      gain_value[address[0]] = data;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, read_limit(address), value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic expect_record(input int user, input logic [31:0] lo, input logic [31:0] hi, input string what);
    expect_register(record_lo(user), lo, '1, $sformatf("%s, RECORD_LO of user %0d", what, user));
    expect_register(record_hi(user), hi, '1, $sformatf("%s, RECORD_HI of user %0d", what, user));
  endtask

  task automatic write_record(input int user, input logic [31:0] lo, input logic [31:0] hi);
    write_register(record_lo(user), lo);
    write_register(record_hi(user), hi);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status = '0;
    int polls = 0;
    while (!(status & STATUS_CORE_READY) && polls < 2000) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (!(status & STATUS_CORE_READY)) begin
      fail("core_ready never rose after reset");
      finish_run();
    end
  endtask

  task automatic apply_configuration(input int count);
    bit enable_seen = 1'b0;
    for (int k = 0; k < count; k++) begin
      write_register(config_entry[k][47:32], config_entry[k][31:0]);
      if (config_entry[k][47:32] == ADDR_CONTROL && config_entry[k][0])
        enable_seen = 1'b1;
    end
    if (!enable_seen)
      write_register(ADDR_CONTROL, 32'h1);
  endtask

  // the host may never see an acknowledge that it did not ask for
  always @(posedge clk_cfg)
    if (case_ready && cfg_ack && !cfg_req)
      fail("cfg_ack without a request");

  // sample driver

  task automatic offer(input int n);
    in_i = sample_entry[n][15:0];
    in_q = sample_entry[n][31:16];
    in_tag = sample_entry[n][47:32];
    in_valid = 1'b1;
  endtask

  // an idle abort must be counted before the next sample arrives, or a lone carrier stays misframed
  task automatic wait_gap(input int n);
    logic [15:0] gap = sample_entry[n][63:48];
    if (gap == 16'hffff) begin
      in_valid = 1'b0;
      repeat (IDLE_GAP_CYCLES) @(posedge clk_core);
      while (host_jobs > 0)
        @(posedge clk_cfg);
      expect_register(ADDR_ABORT_COUNT, 32'(aborts_after_gap[n]), '1, $sformatf("ABORT_COUNT after the idle gap before sample %0d", n));
      @(posedge clk_chn);
      #(DRIVE_DELAY);
    end else if (gap != 0) begin
      in_valid = 1'b0;
      repeat (int'(gap)) @(posedge clk_chn);
      #(DRIVE_DELAY);
    end
  endtask

  // sample 0 is offered during the power-on reset, so that reset and the enable bit are seen to hold it back
  initial begin : sample_driver
    wait (case_ready);
    for (int n = 0; n < sample_count; n++) begin
      if (n > 0)
        wait_gap(n);
      if ((n > 0 && n == event_index) || event_domain.exists(n))
        run_event(n);
      if (test_name == "registers" && n == sample_count / 2)
        fork
          registers_in_traffic();
        join_none
      offer(n);
      do
        @(posedge clk_chn);
      while (!in_ready);
      taken_time[n] = $realtime;
      taken_count = n + 1;
      #(DRIVE_DELAY);
    end
    in_valid = 1'b0;
    driver_done = 1'b1;
  end

  always @(posedge clk_chn)
    if (case_ready && in_valid && in_ready && (block_enable || block_reset))
      fail($sformatf("sample %0d taken while %s", taken_count, block_reset ? "the logic behind in_ready is in reset" : "the enable bit is 0"));

  // output monitor and scoreboard

  always @(posedge clk_core) begin
    if (ready_hold)
      out_ready <= 1'b0;
    else if (ready_random)
      out_ready <= stall_left == 0 && $urandom_range(99) < 70;
    else
      out_ready <= 1'b1;
    if (stall_left > 0)
      stall_left--;
  end

  always @(posedge clk_core) begin
    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;
    if (case_ready && out_valid && (!rst_core_n || cfg_reset_edges > 4))
      fail("out_valid high while the core is in reset");
    if (was_stalled && !out_valid && !core_window)
      fail("out_valid fell before its word was taken");
    was_stalled <= case_ready && out_valid && !out_ready && !core_window;
    if (out_valid && out_ready && case_ready)
      take_word(out_tag, out_soft);
  end

  task automatic take_word(input logic [15:0] tag, input logic [63:0] word);
    int b;
    if (open_burst >= 0 && tag != expect_tag[open_burst]) begin
      fail($sformatf("word of tag %04h inside burst %04h after %0d of %0d words",
                     tag, expect_tag[open_burst], open_position, expect_words[open_burst]));
      burst_state[open_burst] = CUT;
      open_burst = -1;
    end
    if (open_burst < 0) begin
      if (!tag_listed.exists(int'(tag))) begin
        unexpected_words++;
        if (!printed_unexpected.exists(int'(tag)))
          fail($sformatf("unexpected word with tag %04h: %016h", tag, word));
        printed_unexpected[int'(tag)] = 1'b1;
        return;
      end
      b = next_burst_of(tag);
      if (b < 0) begin
        fail($sformatf("burst %04h left more often than it was sent", tag));
        return;
      end
      if (taken_count <= last_sample[b])
        fail($sformatf("burst %04h left before its last sample was taken", tag));
      burst_state[b] = OPEN;
      open_burst = b;
      open_position = 0;
      leave_order[leave_count] = b;
      leave_count++;
      if (b == collision_burst)
        -> collision_start;
      if (b == stall_burst)
        stall_left = 3000;
    end
    b = open_burst;
    if (word !== soft_entry[expect_offset[b] + open_position])
      fail($sformatf("burst %04h word %0d: got %016h, expected %016h", tag, open_position, word,
                     soft_entry[expect_offset[b] + open_position]));
    open_position++;
    if (open_position == expect_words[b]) begin
      burst_state[b] = DONE;
      open_burst = -1;
      done_count++;
      completed_since_reset++;
      if (!expect_optional[b])
        required_done++;
    end
  endtask

  // a core reset ends any burst at the output, and only optional bursts may be cut
  function automatic void core_reset_seen();
    if (open_burst >= 0) begin
      if (!expect_optional[open_burst])
        fail($sformatf("required burst %04h cut by a core reset", expect_tag[open_burst]));
      burst_state[open_burst] = CUT;
      open_burst = -1;
    end
    completed_since_reset = 0;
  endfunction

  // events in the stream

  task automatic run_event(input int n);
    event_sample = n;
    if (event_domain.exists(n)) begin
      case (event_domain[n])
        "chn": reset_chn_event(n);
        "core": reset_core_event(n);
        default: reset_cfg_event(n);
      endcase
      return;
    end
    case (test_name)
      "reset_chn": reset_chn_event(n);
      "reset_core": reset_core_event(n);
      "reset_cfg": reset_cfg_event(n);
      "idle": idle_event(n);
      default: ;
    endcase
  endtask

  task automatic pause_stream();
    in_valid = 1'b0;
    repeat (DRAIN_PAUSE) @(posedge clk_chn);
  endtask

  task automatic reset_chn_event(input int n);
    pause_stream();
    @(negedge clk_chn);
    rst_chn_n = 1'b0;
    block_reset = 1'b1;
    repeat (4) @(posedge clk_chn);
    @(negedge clk_chn);
    offer(n);
    repeat (4) @(posedge clk_chn);
    @(negedge clk_chn);
    rst_chn_n = 1'b1;
    host_jobs++;
    fork
      after_chn_reset();
      begin
        repeat (2) @(posedge clk_chn);
        #(DRIVE_DELAY);
        block_reset = 1'b0;
      end
    join_none
  endtask

  task automatic after_chn_reset();
    expect_record(spare_user, spare_lo, spare_hi, "first access after rst_chn_n");
    expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_CORE_READY, STATUS_ENABLE | STATUS_CORE_READY | STATUS_WRITE_IGNORED,
                    "STATUS after rst_chn_n");
    host_jobs--;
  endtask

  task automatic reset_core_event(input int n);
    pause_stream();
    ready_hold = 1'b1;
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_window = 1'b1;
    block_reset = 1'b1;
    core_reset_seen();
    repeat (4) @(posedge clk_chn);
    @(negedge clk_chn);
    offer(n);
    repeat (12) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    ready_hold = 1'b0;
    out_ready <= 1'b1;
    core_window = 1'b0;
    host_jobs++;
    fork
      after_core_reset();
      begin
        repeat (CLEAR_CYCLES) @(posedge clk_core);
        #(DRIVE_DELAY);
        block_reset = 1'b0;
      end
    join_none
  endtask

  task automatic after_core_reset();
    int slot = int'(sample_entry[event_sample][36:32]);
    expect_record(spare_user, '0, '0, "first access after rst_core_n");
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after rst_core_n");
    expect_register(ADDR_FORMAT + 16'(slot), format_value[slot], '1, "FORMAT after rst_core_n");
    spare_lo = ~spare_lo;
    spare_hi = ~spare_hi;
    write_record(spare_user, spare_lo, spare_hi);
    expect_record(spare_user, spare_lo, spare_hi, "record written after rst_core_n");
    host_jobs--;
  endtask

  // a record write is left in flight when rst_cfg_n falls, and must be neither lost halfway nor repeated later
  task automatic reset_cfg_event(input int n);
    pause_stream();
    ready_hold = 1'b1;
    repeat (20) @(posedge clk_core);
    while (cfg_busy)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_busy = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = record_lo(spare_user);
    cfg_wdata = 32'hdead_0001;
    cfg_req = 1'b1;
    @(posedge clk_cfg);
    if (cfg_ack)
      $display("note: the write before rst_cfg_n was acknowledged in its first cycle");
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    enabled = 1'b0;
    block_enable = 1'b1;
    block_reset = 1'b1;
    core_window = 1'b1;
    shadow_configuration();
    core_reset_seen();
    repeat (4) @(posedge clk_chn);
    @(negedge clk_chn);
    offer(n);
    repeat (6) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
    ready_hold = 1'b0;
    out_ready <= 1'b1;
    core_window = 1'b0;
    block_reset = 1'b0;
    host_jobs++;
    fork
      after_cfg_reset();
    join_none
  endtask

  task automatic after_cfg_reset();
    int slot = int'(sample_entry[event_sample][36:32]);
    expect_register(ADDR_CONTROL, '0, '1, "first access after rst_cfg_n");
    expect_register(ADDR_STATUS, '0, STATUS_ENABLE | STATUS_WRITE_IGNORED, "STATUS after rst_cfg_n");
    expect_register(ADDR_FORMAT + 16'(slot), '0, '1, "FORMAT after rst_cfg_n");
    apply_configuration(replay_count);
    expect_register(ADDR_FORMAT + 16'(slot), format_value[slot], '1, "FORMAT written again after rst_cfg_n");
    expect_record(spare_user, '0, '0, "record after rst_cfg_n with a write cut off");
    spare_lo = ~spare_lo;
    spare_hi = ~spare_hi;
    write_record(spare_user, spare_lo, spare_hi);
    expect_record(spare_user, spare_lo, spare_hi, "record written after rst_cfg_n");
    host_jobs--;
  endtask

  task automatic idle_event(input int n);
    int earlier = 0;
    in_valid = 1'b0;
    for (int b = 0; b < burst_count; b++)
      if (last_sample[b] >= 0 && last_sample[b] < n)
        earlier++;
    while (done_count < earlier)
      @(posedge clk_core);
    repeat (1000) @(posedge clk_core);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(IDLE_STRETCH_NS);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // records of the bursts before the stretch are final, and reading them wakes the user-state region
    for (int b = 0; b < burst_count; b++)
      if (last_sample[b] >= 0 && last_sample[b] < n)
        for (int r = 0; r < record_count; r++)
          if (int'(record_entry[r][74:64]) == user_of(expect_tag[b]))
            expect_record(int'(record_entry[r][74:64]), record_entry[r][31:0], record_entry[r][63:32], "record read while idle");
    expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_CORE_READY, STATUS_ENABLE | STATUS_CORE_READY | STATUS_WRITE_IGNORED,
                    "STATUS while idle");
    @(posedge clk_chn);
    #(DRIVE_DELAY);
  endtask

  // record writes to a user whose burst is at the output, so that they meet its tracking update. The
  // loop gains of the case are 0, so whichever order the arbiter picks, the last write must stand.
  initial begin : collision_writer
    wait (case_ready);
    if (collision_burst >= 0) begin
      @(collision_start);
      for (int k = 0; k < 6; k++) begin
        collision_lo = 32'h3c00_0000 | (32'(k) << 16) | 32'(collision_user);
        collision_hi = 32'h00c3_0000 | 32'(k);
        write_record(collision_user, collision_lo, collision_hi);
        repeat (30) @(posedge clk_cfg);
      end
      host_jobs--;
    end
  end

  // The output is held from the start until the last burst of the fill has been taken, so bursts 0
  // and 1 are placed in channel 0 and bursts 6 and 7 in channel 3.
  task automatic release_fill();
    while (taken_count <= last_sample[FILL_BURSTS - 1])
      @(posedge clk_core);
    repeat (FILL_MARGIN) @(posedge clk_core);
    ready_hold = 1'b0;
  endtask

  // Burst 0 is the only one ready while the output is held, and the merge then serves the other
  // channels in turn, each of which holds a finished burst.
  function automatic void check_round_robin();
    bit in_turn = leave_count >= 4;
    for (int k = 0; k < 4 && in_turn; k++)
      if (leave_order[k] != 2 * k)
        in_turn = 1'b0;
    if (!in_turn)
      fail($sformatf("the first bursts left in the order %0d, %0d, %0d, %0d, expected 0, 2, 4, 6 (channels 0 to 3 in turn)",
                     leave_order[0], leave_order[1], leave_order[2], leave_order[3]));
  endfunction

  task automatic choose_collision_burst();
    bit gains_zero = 1'b1;
    for (int k = 0; k < config_count; k++)
      if ((config_entry[k][47:32] == ADDR_GAIN_TRACK0 || config_entry[k][47:32] == ADDR_GAIN_TRACK1) && config_entry[k][31:0] != 0)
        gains_zero = 1'b0;
    if (!gains_zero) begin
      fail("case error: the collision test needs loop gains of 0");
      return;
    end
    for (int b = 0; b < burst_count; b++)
      if (!expect_optional[b] && first_sample[b] >= event_index && (collision_burst < 0 || first_sample[b] < first_sample[collision_burst]))
        collision_burst = b;
    if (collision_burst >= 0) begin
      collision_user = user_of(expect_tag[collision_burst]);
      host_jobs++;
    end
  endtask

  // register run, before any sample is taken

  task automatic registers_at_reset();
    logic [31:0] status;
    real released = $realtime;
    int polls = 0;
    expect_register(ADDR_STATUS, '0, STATUS_ENABLE | STATUS_WRITE_IGNORED | STATUS_CORE_READY, "first access after reset, STATUS");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    status = '0;
    while ((status & (STATUS_CORE_READY | STATUS_DRAINED)) != (STATUS_CORE_READY | STATUS_DRAINED) && polls < 2000) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (status != (STATUS_CORE_READY | STATUS_DRAINED))
      fail($sformatf("STATUS after reset reads %08h, expected %08h", status, STATUS_CORE_READY | STATUS_DRAINED));
    if ($realtime - released < CLEAR_CYCLES * core_period)
      fail($sformatf("core_ready rose %0.1f ns after reset, before the %0d-cycle record clear", $realtime - released, CLEAR_CYCLES));

    // reset values and read-only registers
    expect_register(ADDR_CONTROL, '0, '1, "CONTROL after reset");
    expect_register(ADDR_ABORT_COUNT, '0, '1, "ABORT_COUNT after reset");
    expect_register(ADDR_BURST_COUNT, '0, '1, "BURST_COUNT after reset");
    write_register(ADDR_ID, '0);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
    write_register(ADDR_STATUS, '1);
    expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_DRAINED, '1, "STATUS after a write");
    write_register(ADDR_CONTROL, 32'hffff_fffe);
    expect_register(ADDR_CONTROL, '0, '1, "CONTROL written with bit 0 clear");

    // held bits of the configuration
    write_register(ADDR_FORMAT + 16'd31, '1);
    expect_register(ADDR_FORMAT + 16'd31, FORMAT_BITS, '1, "FORMAT[31] written with ones");
    write_register(ADDR_TRAIN + 16'd7, 32'h5a5a_a5a5);
    expect_register(ADDR_TRAIN + 16'd7, 32'h5a5a_a5a5, '1, "TRAIN[7]");
    write_register(ADDR_GAIN_TRACK0, 32'h8001_7fff);
    expect_register(ADDR_GAIN_TRACK0, 32'h8001_7fff, '1, "GAIN_TRACK0");
    write_register(ADDR_GAIN_TRACK1, 32'h1234_fedc);
    expect_register(ADDR_GAIN_TRACK1, 32'h1234_fedc, '1, "GAIN_TRACK1");
    expect_register(ADDR_FORMAT + 16'd30, '0, '1, "FORMAT[30] after reset");
    write_register(ADDR_FORMAT + 16'd31, '0);
    write_register(ADDR_TRAIN + 16'd7, '0);
    write_register(ADDR_GAIN_TRACK0, '0);
    write_register(ADDR_GAIN_TRACK1, '0);

    // addresses that hold no register
    foreach (unmapped[k])
      expect_register(unmapped[k], '0, '1, "unmapped address");
    write_register(16'h0005, '1);
    expect_register(16'h0005, '0, '1, "unmapped address after a write");
    write_register(16'h2000, '1);
    expect_register(16'h2000, '0, '1, "unmapped address after a write");

    // records in two SRAMs, and one left alone
    second_lo = 32'h0f0f_1234;
    second_hi = 32'hf0f0_8765;
    check_second = 1'b1;
    write_record(spare_user, spare_lo, spare_hi);
    write_record(second_user, second_lo, second_hi);
    expect_record(spare_user, spare_lo, spare_hi, "record written while disabled");
    expect_record(second_user, second_lo, second_hi, "record written while disabled");
    expect_record(third_user, '0, '0, "record never written");
  endtask

  // register run, in the middle of the stream
  task automatic registers_in_traffic();
    int slot = int'(sample_entry[0][36:32]);
    int train = int'(format_value[slot][18:16]);
    host_jobs++;
    spare_lo = 32'h1357_9bdf;
    spare_hi = 32'h2468_ace0;
    write_record(spare_user, spare_lo, spare_hi);
    expect_record(spare_user, spare_lo, spare_hi, "record written during traffic");

    write_register(ADDR_FORMAT + 16'(slot), format_value[slot] ^ 32'h0000_0001);
    expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_WRITE_IGNORED, STATUS_ENABLE | STATUS_WRITE_IGNORED,
                    "STATUS after a configuration write while enabled");
    expect_register(ADDR_FORMAT + 16'(slot), format_value[slot], '1, "FORMAT written while enabled");
    write_register(ADDR_TRAIN + 16'(train), ~train_value[train]);
    expect_register(ADDR_TRAIN + 16'(train), train_value[train], '1, "TRAIN written while enabled");
    write_register(ADDR_GAIN_TRACK0, ~gain_value[0]);
    expect_register(ADDR_GAIN_TRACK0, gain_value[0], '1, "GAIN_TRACK0 written while enabled");
    write_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_STATUS, STATUS_ENABLE, STATUS_ENABLE | STATUS_WRITE_IGNORED, "STATUS after a CONTROL write");
    host_jobs--;
  endtask

  // a burst left open when the enable bit is cleared must be aborted, counted and give nothing
  task automatic disable_in_burst();
    logic [31:0] status = '0;
    int polls = 0;
    logic [15:0] tag = {11'(spare_user), sample_entry[0][36:32]};
    write_register(ADDR_CONTROL, 32'h1);
    @(posedge clk_chn);
    #(DRIVE_DELAY);
    for (int k = 0; k < 16; k++) begin
      in_i = 16'(300 * k);
      in_q = 16'(-200 * k);
      in_tag = tag;
      in_valid = 1'b1;
      do
        @(posedge clk_chn);
      while (!in_ready);
      #(DRIVE_DELAY);
    end
    in_valid = 1'b0;
    repeat (DRAIN_PAUSE) @(posedge clk_chn);

    write_register(ADDR_CONTROL, '0);
    while (!(status & STATUS_DRAINED) && polls < 4000) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (!(status & STATUS_DRAINED))
      fail("drained never rose after the enable bit was cleared in a burst");
    expect_register(ADDR_ABORT_COUNT, 32'(expected_aborts + 1), '1, "ABORT_COUNT after the enable bit was cleared in a burst");
    expect_register(ADDR_BURST_COUNT, 32'(completed_since_reset), '1, "BURST_COUNT after the enable bit was cleared in a burst");
    expect_record(spare_user, spare_lo, spare_hi, "record of the user whose burst was cut by the enable bit");

    // nothing may be taken while the enable bit is 0
    block_enable = 1'b1;
    in_valid = 1'b1;
    repeat (100) @(posedge clk_chn);
  endtask

  // scan_mode run

  // With scan_mode at 1 every reset synchronizer passes its pin, so the first access after a
  // release gets no allowance for a synchronizer.
  task automatic scan_mode_run();
    cfg_released = 1'b0;
    expect_register(ADDR_ID, ID_VALUE, '1, "ID in scan mode");
    wait_core_ready();
    write_register(ADDR_TRAIN + 16'd3, 32'h3c3c_c3c3);
    expect_register(ADDR_TRAIN + 16'd3, 32'h3c3c_c3c3, '1, "TRAIN[3] in scan mode");
    write_record(spare_user, spare_lo, spare_hi);
    expect_record(spare_user, spare_lo, spare_hi, "record in scan mode");
    write_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL in scan mode");

    // sample side
    wait_in_ready("before rst_chn_n in scan mode");
    @(negedge scan_clk);
    rst_chn_n = 1'b0;
    repeat (3) begin
      #(DRIVE_DELAY);
      if (in_ready !== 1'b0)
        fail("in_ready high while rst_chn_n is low in scan mode");
      @(negedge scan_clk);
    end
    rst_chn_n = 1'b1;
    wait_in_ready("after rst_chn_n in scan mode");
    expect_record(spare_user, spare_lo, spare_hi, "record after rst_chn_n in scan mode");

    // core: the records are cleared and the configuration stays
    @(negedge scan_clk);
    rst_core_n = 1'b0;
    repeat (3) @(negedge scan_clk);
    rst_core_n = 1'b1;
    expect_register(ADDR_STATUS, STATUS_ENABLE, STATUS_ENABLE | STATUS_WRITE_IGNORED | STATUS_CORE_READY,
                    "STATUS during the record clear in scan mode");
    expect_record(spare_user, '0, '0, "record after rst_core_n in scan mode");
    expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after rst_core_n in scan mode");
    expect_register(ADDR_TRAIN + 16'd3, 32'h3c3c_c3c3, '1, "TRAIN[3] after rst_core_n in scan mode");

    // configuration
    @(negedge scan_clk);
    rst_cfg_n = 1'b0;
    enabled = 1'b0;
    block_enable = 1'b1;
    repeat (3) @(negedge scan_clk);
    rst_cfg_n = 1'b1;
    expect_register(ADDR_CONTROL, '0, '1, "first access after rst_cfg_n in scan mode");
    expect_register(ADDR_TRAIN + 16'd3, '0, '1, "TRAIN[3] after rst_cfg_n in scan mode");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after rst_cfg_n in scan mode");
  endtask

  task automatic wait_in_ready(input string what);
    int cycles = 0;
    while (in_ready !== 1'b1 && cycles < 2000) begin
      @(posedge scan_clk);
      cycles++;
    end
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready still low %0d cycles %s", cycles, what));
  endtask

  // end of case

  task automatic end_of_case();
    logic [31:0] status = '0;
    int polls = 0;
    real stopped = $realtime;

    while (required_done < required_count && $realtime - stopped < 400000.0)
      @(posedge clk_core);
    if (required_done < required_count)
      for (int b = 0; b < burst_count; b++)
        if (!expect_optional[b] && burst_state[b] != DONE)
          fail($sformatf("required burst %04h did not leave (%0d words expected)", expect_tag[b], expect_words[b]));
    while (host_jobs > 0 && $realtime - stopped < 500000.0)
      @(posedge clk_cfg);
    if (host_jobs > 0)
      fail("register accesses of the test did not finish");
    repeat (1000) @(posedge clk_core);

    write_register(ADDR_CONTROL, '0);
    while (!(status & STATUS_DRAINED) && polls < 4000) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if ((status & (STATUS_ENABLE | STATUS_DRAINED)) != STATUS_DRAINED)
      fail($sformatf("STATUS reads %08h after the enable bit was cleared at the end", status));

    expect_register(ADDR_ABORT_COUNT, 32'(expected_aborts), '1, "ABORT_COUNT");
    expect_register(ADDR_BURST_COUNT, 32'(completed_since_reset), '1, "BURST_COUNT");
    for (int r = 0; r < record_count; r++) begin
      int user = int'(record_entry[r][74:64]);
      if (user != collision_user)
        expect_record(user, record_entry[r][31:0], record_entry[r][63:32], "record at the end");
    end
    if (collision_user >= 0)
      expect_record(collision_user, collision_lo, collision_hi, "record written while its update was due");
    expect_record(spare_user, spare_lo, spare_hi, "record of an unused user at the end");
    if (check_second) begin
      expect_record(second_user, second_lo, second_hi, "record of an unused user at the end");
      expect_record(third_user, '0, '0, "record never written, at the end");
    end

    if (test_name == "backpressure")
      check_round_robin();

    if (test_name == "registers") begin
      write_register(ADDR_FORMAT + 16'd31, 32'h0000_1234);
      expect_register(ADDR_FORMAT + 16'd31, 32'h0000_1234, '1, "FORMAT written while disabled and drained");
      disable_in_burst();
    end

    for (int b = 0; b < burst_count; b++)
      if (expect_optional[b] && burst_state[b] == OPEN)
        fail($sformatf("optional burst %04h left incomplete", expect_tag[b]));
    summarize();
    if (open_burst >= 0)
      fail($sformatf("burst %04h still open at the end", expect_tag[open_burst]));
    if (unexpected_words > 0)
      fail($sformatf("%0d unexpected words in all", unexpected_words));
  endtask

  function automatic void summarize();
    int optional_done = 0;
    int cut = 0;
    for (int b = 0; b < burst_count; b++) begin
      if (expect_optional[b] && burst_state[b] == DONE)
        optional_done++;
      if (burst_state[b] == CUT)
        cut++;
    end
    $display("%0d of %0d samples taken, %0d of %0d required bursts and %0d of %0d optional ones out, %0d cut by a reset",
             taken_count, sample_count, required_done, required_count, optional_done, burst_count - required_count, cut);
  endfunction

  task automatic report_throughput();
    real start_ns;
    real end_ns;
    int samples;
    if (frame_count <= STEADY_LAST_BURST) begin
      fail($sformatf("case error: %0d bursts framed, the steady window needs %0d", frame_count, STEADY_LAST_BURST + 1));
      return;
    end
    start_ns = taken_time[frame_first[STEADY_FIRST_BURST]];
    end_ns = taken_time[frame_last[STEADY_LAST_BURST]];
    samples = frame_last[STEADY_LAST_BURST] - frame_first[STEADY_FIRST_BURST] + 1;
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    $display("FIGURE msym_per_s %0.3f", 1000.0 * (samples / 2.0) / (end_ns - start_ns + CHN_PERIOD));
  endtask

  // sequence

  initial begin : sequencer
    // The design's own assertions judge nothing until the power-on reset below has been held over
    // several edges of every clock. From a random start, a synchronizer whose reset input is
    // already low sees no falling edge, so its output keeps the start value until its clock has
    // run; in hardware its clear acts on the level.
    $assertoff;
    shadow_configuration();
    load_case();
    index_bursts();
    frame_stream();
    place_bursts();
    if (test_name == "idle" && event_index == 0 && frame_count > 2)
      event_index = frame_first[2];
    if ((test_name == "reset_chn" || test_name == "reset_core" || test_name == "reset_cfg" || test_name == "idle") && event_index == 0)
      fail($sformatf("case error: test %s needs an event index", test_name));
    if (test_name == "lone_carrier" && event_count == 0)
      fail("case error: test lone_carrier needs its resets in events.hex");
    if (framed_aborts != expected_aborts)
      fail($sformatf("case error: the stream frames to %0d aborts, sizes.hex expects %0d", framed_aborts, expected_aborts));
    choose_spare_users();
    if (test_name == "scan_mode") begin
      scan_mode = 1'b1;
      sample_count = 0;
    end
    if (test_name == "reset_chn")
      choose_collision_burst();
    if (test_name == "backpressure") begin
      ready_random = 1'b1;
      stall_burst = burst_count > 2 ? 2 : 0;
      if (burst_count < FILL_BURSTS) begin
        fail($sformatf("case error: the backpressure run needs %0d bursts to fill the channels", FILL_BURSTS));
      end else begin
        ready_hold = 1'b1;
        fork
          release_fill();
        join_none
      end
    end

    // power-on reset, asserted by an edge so that no flop keeps its start value. The ports are judged
    // only once the resets taken across domains have passed their synchronizers.
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    rst_chn_n = 1'b0;
    rst_cfg_n = 1'b0;
    #100.0;
    case_ready = 1'b1;
    #100.0;
    @(negedge clk_chn);
    rst_chn_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
    $asserton;

    if (test_name == "scan_mode") begin
      scan_mode_run();
      finish_run();
    end
    if (test_name == "registers") begin
      registers_at_reset();
    end else begin
      wait_core_ready();
      write_record(spare_user, spare_lo, spare_hi);
    end
    apply_configuration(config_count);
    expect_register(ADDR_STATUS, STATUS_ENABLE, STATUS_ENABLE | STATUS_WRITE_IGNORED, "STATUS after the configuration");

    wait (driver_done);
    if (test_name == "workload")
      report_throughput();
    end_of_case();
    finish_run();
  end

endmodule
