`timescale 1ns/1ps

module eq_channel_tb;

  localparam int MAX_TRANSFERS = 4096;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_MEASUREMENTS = 64;
  localparam int WATCHDOG_CYCLES = 200000;
  // 48 Msym/s over four channels leaves 2,560 cycles for a 256-symbol burst on one channel
  localparam int WORKLOAD_LIMIT = 2560;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        burst_valid = 1'b0;
  logic        burst_ready;
  logic [31:0] burst_data = '0;
  logic        burst_header = 1'b0;
  logic        burst_abort = 1'b0;
  logic        soft_valid;
  logic        soft_ready = 1'b1;
  logic [63:0] soft_data;
  logic [15:0] soft_tag;
  logic        soft_last;
  logic        meas_valid;
  logic        meas_ready = 1'b1;
  logic [15:0] meas_tag;
  logic [15:0] meas_timing;
  logic [15:0] meas_freq;
  logic [15:0] meas_power;
  logic        status_free;
  logic        status_busy;
  logic [3:0]  scan_out;

  eq_channel dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_tag(soft_tag),
    .soft_last(soft_last),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .meas_tag(meas_tag),
    .meas_timing(meas_timing),
    .meas_freq(meas_freq),
    .meas_power(meas_power),
    .status_free(status_free),
    .status_busy(status_busy),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  real         period_ns = 8.333;
  string       test = "qpsk";
  string       folder;
  bit          gaps;
  bit          paced;
  bit          backpressure;

  logic [33:0] transfers [MAX_TRANSFERS];
  logic [83:0] expected_words [MAX_WORDS];
  logic [63:0] expected_measurements [MAX_MEASUREMENTS];
  logic [31:0] sizes [3];
  int          transfer_count;
  int          word_count;
  int          measurement_count;

  int          cycle;
  int          errors;
  int          words_seen;
  int          measurements_seen;
  int          bursts_done;
  int          last_burst_cycle [$];

  always #(period_ns / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endtask

  // burst port driver: a burst starts only while status_free is 1
  int          next_transfer;
  int          pause;
  int          credit;
  bit          starting = 1'b1;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      bit offer;
      int index;
      index = next_transfer;
      if (burst_valid && burst_ready) begin
        starting = burst_abort || (!burst_header && index + 1 < transfer_count && transfers[index + 1][32]);
        index++;
      end
      next_transfer <= index;

      // paced: two words every five cycles, the dispatcher's rate at one sample per clk_chn cycle
      credit = (burst_valid && burst_ready) ? credit - 5 : credit;
      credit = (credit < 5) ? credit + 2 : credit;

      offer = 1'b0;
      if (pause > 0) begin
        pause <= pause - 1;
      end else if (index < transfer_count) begin
        if (burst_valid && !burst_ready)
          offer = 1'b1;
        else if (gaps && ($urandom % 8 == 0))
          pause <= $urandom % 12;
        else if (starting && !status_free)
          offer = 1'b0;
        else if (paced && credit < 5)
          offer = 1'b0;
        else
          offer = 1'b1;
      end
      if (burst_valid && !burst_ready && !offer)
        fail("driver withdrew a transfer");
      if (offer && starting && !(burst_valid && !burst_ready) && !burst_ready)
        fail("status_free without burst_ready");

      burst_valid <= offer;
      burst_abort <= offer ? transfers[index][33] : 1'b0;
      burst_header <= offer ? transfers[index][32] : 1'b0;
      burst_data <= offer ? transfers[index][31:0] : 'x;
    end
  end

  // backpressure on both outputs
  always @(negedge clk_core) begin
    if (backpressure) begin
      soft_ready <= ($urandom % 3) != 0;
      meas_ready <= ($urandom % 5) == 0;
    end
  end

  // soft-value words, in burst order for one channel
  logic        held_valid;
  logic [63:0] held_data;
  logic [15:0] held_tag;
  logic        held_last;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (held_valid && !(soft_valid && soft_data == held_data && soft_tag == held_tag && soft_last == held_last))
        fail("soft word changed or dropped while soft_ready was 0");
      held_valid <= soft_valid && !soft_ready;
      held_data <= soft_data;
      held_tag <= soft_tag;
      held_last <= soft_last;

      if (soft_valid && soft_ready) begin
        if (words_seen >= word_count) begin
          fail($sformatf("unexpected soft word tag %04x", soft_tag));
        end else begin
          logic [83:0] expect_word;
          expect_word = expected_words[words_seen];
          if (soft_data !== expect_word[63:0] || soft_tag !== expect_word[79:64] || soft_last !== expect_word[80])
            fail($sformatf("soft word %0d: got tag %04x last %0d data %016x, expected tag %04x last %0d data %016x",
                           words_seen, soft_tag, soft_last, soft_data, expect_word[79:64], expect_word[80],
                           expect_word[63:0]));
          if (soft_last) begin
            bursts_done++;
            last_burst_cycle.push_back(cycle);
          end
        end
        words_seen++;
      end
    end
  end

  // measurements
  always @(posedge clk_core) begin
    if (rst_core_n && meas_valid && meas_ready) begin
      if (measurements_seen >= measurement_count) begin
        fail($sformatf("unexpected measurement tag %04x", meas_tag));
      end else begin
        logic [63:0] expect_meas;
        expect_meas = expected_measurements[measurements_seen];
        if ({meas_tag, meas_timing, meas_freq, meas_power} !== expect_meas)
          fail($sformatf("measurement %0d: got tag %04x timing %0d freq %0d power %0d, expected tag %04x timing %0d freq %0d power %0d",
                         measurements_seen, meas_tag, $signed(meas_timing), $signed(meas_freq), meas_power,
                         expect_meas[63:48], $signed(expect_meas[47:32]), $signed(expect_meas[31:16]),
                         expect_meas[15:0]));
      end
      measurements_seen++;
    end
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("test=%s", test))
      ;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit/eq_channel/vectors";
    gaps = $test$plusargs("gaps");
    paced = $test$plusargs("paced");
    backpressure = $test$plusargs("backpressure");
    folder = {folder, "/", test};

    sizes[0] = 'x;
    $readmemh({folder, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[0])) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end
    transfer_count = int'(sizes[0]);
    word_count = int'(sizes[1]);
    measurement_count = int'(sizes[2]);
    $readmemh({folder, "/transfers.hex"}, transfers, 0, transfer_count - 1);
    if (word_count > 0)
      $readmemh({folder, "/soft.hex"}, expected_words, 0, word_count - 1);
    if (measurement_count > 0)
      $readmemh({folder, "/meas.hex"}, expected_measurements, 0, measurement_count - 1);
    $display("test %s: %0d transfers, %0d soft words, %0d measurements, period %.3f ns", test, transfer_count,
             word_count, measurement_count, period_ns);

    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    if (!status_free || !burst_ready || status_busy || soft_valid || meas_valid || scan_out !== 4'd0)
      fail("status after reset");

    while ((words_seen < word_count || measurements_seen < measurement_count) && cycle < WATCHDOG_CYCLES)
      @(posedge clk_core);
    repeat (50) @(posedge clk_core);
    if (cycle >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: %0d of %0d words and %0d of %0d measurements", words_seen, word_count,
                     measurements_seen, measurement_count));
    if (words_seen != word_count || measurements_seen != measurement_count)
      fail($sformatf("%0d words and %0d measurements, expected %0d and %0d", words_seen, measurements_seen,
                     word_count, measurement_count));
    if (status_busy || !status_free || soft_valid || meas_valid)
      fail("channel not idle at the end");

    if (test == "workload") begin
      int first;
      int last;
      int per_burst;
      first = last_burst_cycle[1];
      last = last_burst_cycle[last_burst_cycle.size() - 1];
      per_burst = (last - first) / (last_burst_cycle.size() - 2);
      $display("sustained %0d cycles a 256-symbol burst (%.1f Msym/s a channel)", per_burst,
               256.0 * 1000.0 / (per_burst * period_ns));
      if (per_burst > WORKLOAD_LIMIT)
        fail($sformatf("%0d cycles a burst, more than %0d", per_burst, WORKLOAD_LIMIT));
    end

    $display("%0d bursts, %0d soft words, %0d measurements checked, %0d errors", bursts_done, words_seen,
             measurements_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
