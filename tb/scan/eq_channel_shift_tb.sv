`timescale 1ns/1ps

module eq_channel_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 16384;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  int                cycles;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs idle, reset released, shift enabled
  eq_channel dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .burst_valid(1'b0),
    .burst_ready(),
    .burst_data(32'd0),
    .burst_header(1'b0),
    .burst_abort(1'b0),
    .soft_valid(),
    .soft_ready(1'b0),
    .soft_data(),
    .soft_tag(),
    .soft_last(),
    .meas_valid(),
    .meas_ready(1'b0),
    .meas_tag(),
    .meas_timing(),
    .meas_freq(),
    .meas_power(),
    .status_free(),
    .status_busy(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_in changes on the falling edge and scan_out is sampled just ahead of the rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "usage: +stimulus=FILE +cycles=N with N from 1 to %0d", MAX_CYCLES);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);

    #20;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #19;
      $display("scan_out %h", scan_out);
      #1 clk_core = 1'b1;
      #20 clk_core = 1'b0;
    end
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
