// Stands in for brx around the netlist, which is renamed brx_gates. Verilator fails on a trace
// of signals that the testbench writes inside a fork, so every input reaches the netlist through
// its own copy. Clocks arrive 1 ps late and the other inputs 2 ps late, so that a flop still takes
// the value that an input held before the clock edge.
module brx (
  input   logic         clk_core,
  input   logic         clk_chn,
  input   logic         clk_cfg,
  input   logic         scan_clk,
  input   logic         rst_core_n,
  input   logic         rst_chn_n,
  input   logic         rst_cfg_n,
  input   logic         in_valid,
  output logic         in_ready,
  input   logic [15:0]  in_i,
  input   logic [15:0]  in_q,
  input   logic [15:0]  in_tag,
  output logic         out_valid,
  input   logic         out_ready,
  output logic [63:0]  out_soft,
  output logic [15:0]  out_tag,
  input   logic         cfg_req,
  input   logic         cfg_write,
  input   logic [15:0]  cfg_addr,
  input   logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input   logic         scan_mode,
  input   logic         scan_en,
  input   logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         late_clk_core;
  logic         late_clk_chn;
  logic         late_clk_cfg;
  logic         late_scan_clk;
  logic         late_rst_core_n;
  logic         late_rst_chn_n;
  logic         late_rst_cfg_n;
  logic         late_in_valid;
  logic [15:0]  late_in_i;
  logic [15:0]  late_in_q;
  logic [15:0]  late_in_tag;
  logic         late_out_ready;
  logic         late_cfg_req;
  logic         late_cfg_write;
  logic [15:0]  late_cfg_addr;
  logic [31:0]  late_cfg_wdata;
  logic         late_scan_mode;
  logic         late_scan_en;
  logic [23:0]  late_scan_in;

  // clocks
  assign #0.001 late_clk_core = clk_core;
  assign #0.001 late_clk_chn = clk_chn;
  assign #0.001 late_clk_cfg = clk_cfg;
  assign #0.001 late_scan_clk = scan_clk;

  // other inputs
  assign #0.002 late_rst_core_n = rst_core_n;
  assign #0.002 late_rst_chn_n = rst_chn_n;
  assign #0.002 late_rst_cfg_n = rst_cfg_n;
  assign #0.002 late_in_valid = in_valid;
  assign #0.002 late_in_i = in_i;
  assign #0.002 late_in_q = in_q;
  assign #0.002 late_in_tag = in_tag;
  assign #0.002 late_out_ready = out_ready;
  assign #0.002 late_cfg_req = cfg_req;
  assign #0.002 late_cfg_write = cfg_write;
  assign #0.002 late_cfg_addr = cfg_addr;
  assign #0.002 late_cfg_wdata = cfg_wdata;
  assign #0.002 late_scan_mode = scan_mode;
  assign #0.002 late_scan_en = scan_en;
  assign #0.002 late_scan_in = scan_in;

  brx_gates gates (
    .clk_core(late_clk_core),
    .clk_chn(late_clk_chn),
    .clk_cfg(late_clk_cfg),
    .scan_clk(late_scan_clk),
    .rst_core_n(late_rst_core_n),
    .rst_chn_n(late_rst_chn_n),
    .rst_cfg_n(late_rst_cfg_n),
    .in_valid(late_in_valid),
    .in_ready(in_ready),
    .in_i(late_in_i),
    .in_q(late_in_q),
    .in_tag(late_in_tag),
    .out_valid(out_valid),
    .out_ready(late_out_ready),
    .out_soft(out_soft),
    .out_tag(out_tag),
    .cfg_req(late_cfg_req),
    .cfg_write(late_cfg_write),
    .cfg_addr(late_cfg_addr),
    .cfg_wdata(late_cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(late_scan_mode),
    .scan_en(late_scan_en),
    .scan_in(late_scan_in),
    .scan_out(scan_out)
  );

endmodule
