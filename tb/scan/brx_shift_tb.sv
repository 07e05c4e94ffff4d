`timescale 1ns/1ps

module brx_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 16384;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  int                cycles;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional clocks held low so that only scan_clk can reach a register through the clock muxes
  brx dut (
    .clk_core(1'b0),
    .clk_chn(1'b0),
    .clk_cfg(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b1),
    .rst_chn_n(1'b1),
    .rst_cfg_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_i(16'd0),
    .in_q(16'd0),
    .in_tag(16'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_soft(),
    .out_tag(),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_mode(1'b1),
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
      #1 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
