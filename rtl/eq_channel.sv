module eq_channel (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [31:0] burst_data,
  input  logic        burst_header,
  input  logic        burst_abort,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [63:0] soft_data,
  output logic [15:0] soft_tag,
  output logic        soft_last,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [15:0] meas_tag,
  output logic [15:0] meas_timing,
  output logic [15:0] meas_freq,
  output logic [15:0] meas_power,

  output logic        status_free,
  output logic        status_busy,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
