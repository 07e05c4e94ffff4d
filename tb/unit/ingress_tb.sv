`timescale 1ns/1ps

module ingress_tb;

  localparam real CHN_PERIOD = 10.416;
  localparam int CLEAR_CYCLES = 64;

  // clocks, asynchronous by their periods
  real  core_period;
  logic clk_core = 1'b0;
  logic clk_chn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(CHN_PERIOD / 2.0) clk_chn = ~clk_chn;
  end

  // resets and admission, built as the top builds them
  logic rst_chn_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic chn_rst_n;
  logic core_rst_n;
  logic chn_reset_core_n;
  logic core_clear;
  logic accept_chn;
  logic chn_hold;
  logic sample_accept;
  int   clear_count;

  reset_sync u_sync_chn (
    .clk(clk_chn),
    .rst_in_n(rst_chn_n),
    .scan_mode(1'b0),
    .rst_out_n(chn_rst_n)
  );

  reset_sync u_sync_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_sync_chn_core (
    .clk(clk_core),
    .rst_in_n(chn_rst_n),
    .scan_mode(1'b0),
    .rst_out_n(chn_reset_core_n)
  );

  assign core_clear = ~chn_reset_core_n;

  // the core admits samples once its user-record clear has ended
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      clear_count <= CLEAR_CYCLES;
    else if (clear_count != 0)
      clear_count <= clear_count - 1;

  assign sample_accept = (clear_count == 0);

  sync_bit u_sync_accept (
    .clk(clk_chn),
    .rst_n(chn_rst_n),
    .d(sample_accept),
    .q(accept_chn)
  );

  assign chn_hold = ~accept_chn;

  // dut
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [15:0] in_tag = '0;
  logic        fifo_valid;
  logic        fifo_read;
  logic [47:0] fifo_data;
  logic        fifo_empty_core;

  ingress dut (
    .clk_chn(clk_chn),
    .chn_rst_n(chn_rst_n),
    .chn_hold(chn_hold),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_clear(core_clear),
    .fifo_valid(fifo_valid),
    .fifo_read(fifo_read),
    .fifo_data(fifo_data),
    .fifo_empty_core(fifo_empty_core),
    .scan_en(1'b0)
  );

  // traffic settings
  int  send_percent = 100;
  int  read_percent = 100;
  int  errors = 0;
  bit  finished = 0;

  // writer: numbered samples, held until taken
  logic [31:0] sequence_next = 32'd1;
  logic [31:0] accepted_last = 32'd0;
  logic [31:0] floor_pending = 32'd1;
  logic [31:0] floor_active = 32'd1;
  logic        hold_last = 1'b1;
  longint      chn_cycles = 0;
  longint      chn_accepts = 0;

  always @(posedge clk_chn) begin
    chn_cycles <= chn_cycles + 1;
    if (in_valid && in_ready) begin
      accepted_last <= {in_q, in_i};
      chn_accepts <= chn_accepts + 1;
      in_valid <= 1'b0;
    end
    hold_last <= chn_hold;
    if (in_ready && (!chn_rst_n || hold_last)) begin
      $display("ERROR in_ready high while the write side is reset or held");
      errors++;
    end
    if (!finished && (!in_valid || in_ready) && $urandom_range(1, 100) <= send_percent) begin
      in_valid <= 1'b1;
      {in_q, in_i} <= sequence_next;
      in_tag <= ~sequence_next[15:0];
      sequence_next <= sequence_next + 1;
    end
  end

  // Samples taken before a reset of either side may not be read once the read side has seen the
  // reset. The floor is the sample on offer when the reset is applied, and it holds for the
  // reader from the first clk_core edge that shows the reset.
  task automatic raise_floor();
    floor_pending = in_valid ? {in_q, in_i} : sequence_next;
  endtask

  // reader
  logic [31:0] read_last = 32'd0;
  bit          reset_since_read = 0;
  bit          reset_seen = 0;
  longint      core_reads = 0;

  assign fifo_read = fifo_valid & read_enable;
  logic read_enable = 1'b0;

  always @(posedge clk_core) begin
    read_enable <= ($urandom_range(1, 100) <= read_percent);
    if (core_clear || !core_rst_n) begin
      floor_active <= floor_pending;
      if (reset_since_read)
        reset_seen <= 1;
    end
    if (fifo_valid && fifo_empty_core) begin
      $display("ERROR fifo_valid and fifo_empty_core both high");
      errors++;
    end
    if (fifo_read) begin
      logic [31:0] value;
      value = fifo_data[31:0];
      core_reads <= core_reads + 1;
      if (fifo_data[47:32] != ~value[15:0]) begin
        $display("ERROR read %h with tag %h", value, fifo_data[47:32]);
        errors++;
      end else if (value <= read_last) begin
        $display("ERROR read %0d after %0d", value, read_last);
        errors++;
      end else if (value != read_last + 1 && !reset_since_read) begin
        $display("ERROR read %0d after %0d without a reset between", value, read_last);
        errors++;
      end else if (value < floor_active) begin
        $display("ERROR read %0d, taken before the last reset (floor %0d)", value, floor_active);
        errors++;
      end
      read_last <= value;
      if (reset_seen) begin
        reset_since_read <= 0;
        reset_seen <= 0;
      end
    end
  end

  // scenario
  task automatic traffic(input int cycles, input int send, input int read);
    send_percent = send;
    read_percent = read;
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic pulse_chn_reset(input int chn_cycles_low);
    @(posedge clk_chn);
    #($urandom_range(0, 9));
    rst_chn_n = 1'b0;
    reset_since_read = 1;
    reset_seen = 0;
    raise_floor();
    repeat (chn_cycles_low) @(posedge clk_chn);
    #($urandom_range(0, 9));
    rst_chn_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int core_cycles_low);
    @(posedge clk_core);
    #($urandom_range(0, 7));
    rst_core_n = 1'b0;
    reset_since_read = 1;
    reset_seen = 0;
    raise_floor();
    repeat (core_cycles_low) @(posedge clk_core);
    #($urandom_range(0, 7));
    rst_core_n = 1'b1;
  endtask

  task automatic drain_and_check_empty(input string label);
    send_percent = 0;
    read_percent = 100;
    repeat (200) @(posedge clk_core);
    if (fifo_valid || !fifo_empty_core) begin
      $display("ERROR FIFO not empty after draining (%s)", label);
      errors++;
    end
  endtask

  initial begin
    int seed;
    real ratio;
    longint accepts_before;
    longint cycles_before;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (4) @(posedge clk_core);
    rst_chn_n = 1'b1;
    rst_core_n = 1'b1;
    wait (!chn_hold);

    // random traffic
    traffic(3000, 70, 60);

    // full rate: the read side is faster, so in_ready must stay high
    traffic(200, 100, 100);
    accepts_before = chn_accepts;
    cycles_before = chn_cycles;
    traffic(3000, 100, 100);
    ratio = real'(chn_accepts - accepts_before) / real'(chn_cycles - cycles_before);
    $display("FIGURE accept_ratio %0.4f", ratio);
    if (ratio < 0.99) begin
      $display("ERROR write side took %0.4f samples a clk_chn cycle at full rate", ratio);
      errors++;
    end

    // reader stalled: the FIFO fills and in_ready falls without loss
    traffic(300, 100, 0);
    traffic(2000, 100, 30);

    // sample-side reset in mid-traffic, then a long run
    pulse_chn_reset(6);
    traffic(2000, 90, 80);
    drain_and_check_empty("after clk_chn reset");

    // core reset in mid-traffic
    traffic(500, 100, 100);
    pulse_core_reset(5);
    wait (!chn_hold);
    traffic(2000, 90, 80);
    drain_and_check_empty("after core reset");

    // many short resets of either side at random phases, with the FIFO busy
    for (int r = 0; r < 60; r++) begin
      traffic($urandom_range(20, 200), 100, $urandom_range(20, 100));
      if (r % 3 == 2)
        pulse_core_reset($urandom_range(2, 12));
      else
        pulse_chn_reset($urandom_range(2, 12));
    end
    wait (!chn_hold);
    traffic(2000, 90, 80);
    drain_and_check_empty("after repeated resets");

    finished = 1;
    if (core_reads < 10000) begin
      $display("ERROR only %0d samples read", core_reads);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
