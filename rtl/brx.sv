module brx (
  input  logic        clk_core,
  input  logic        clk_chn,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_chn_n,
  input  logic        rst_cfg_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_soft,
  output logic [15:0] out_tag,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

endmodule
