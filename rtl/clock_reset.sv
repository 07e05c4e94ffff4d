module clock_reset (
  input  logic       clk_core,
  input  logic       clk_chn,
  input  logic       clk_cfg,
  input  logic       scan_clk,
  input  logic       rst_core_n,
  input  logic       rst_chn_n,
  input  logic       rst_cfg_n,
  input  logic       scan_mode,
  input  logic       scan_en,

  output logic       core_clock,
  output logic       chn_clock,
  output logic       cfg_clock,
  output logic       core_reset_n,
  output logic       chn_reset_n,
  output logic       cfg_reset_n,

  output logic       sample_clear,
  output logic       dispatch_clear,
  input  logic       sample_accept,
  output logic       chn_hold,

  input  logic [3:0] channel_request,
  input  logic       dispatch_request,
  output logic [3:0] channel_enable,
  output logic       dispatch_enable,
  output logic [3:0] channel_clock,
  output logic       dispatch_clock
);

  logic cfg_reset_core_n;
  logic chn_reset_core_n;
  logic core_reset_source_n;
  logic accept_chn;
  logic cfg_reset_chn_n;

  // clock muxes
  clock_mux u_mux_core (
    .functional_clk(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(core_clock)
  );

  clock_mux u_mux_chn (
    .functional_clk(clk_chn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(chn_clock)
  );

  clock_mux u_mux_cfg (
    .functional_clk(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk(cfg_clock)
  );

  // domain resets
  reset_sync u_sync_chn (
    .clk(chn_clock),
    .rst_in_n(rst_chn_n),
    .scan_mode(scan_mode),
    .rst_out_n(chn_reset_n)
  );

  reset_sync u_sync_cfg (
    .clk(cfg_clock),
    .rst_in_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_reset_n)
  );

  // the synchronized resets of clk_cfg and clk_chn are taken into clk_core rather than their pins,
  // so that a pulse shorter than a clk_core period that reset the other side is still seen here.
  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_sync_cfg_core (
    .clk(core_clock),
    .rst_in_n(cfg_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_reset_core_n)
  );

  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_sync_chn_core (
    .clk(core_clock),
    .rst_in_n(chn_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(chn_reset_core_n)
  );

  // a configuration reset also resets the core
  assign core_reset_source_n = rst_core_n & cfg_reset_core_n;

  reset_sync u_sync_core (
    .clk(core_clock),
    .rst_in_n(core_reset_source_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  assign sample_clear = ~chn_reset_core_n;

  // sample admission into clk_chn
  sync_bit u_sync_accept (
    .clk(chn_clock),
    .rst_n(chn_reset_n),
    .d(sample_accept),
    .q(accept_chn)
  );

  // a configuration reset reaches the core two clk_core cycles late, so its pin also stops the
  // samples directly rather than only through the core's admission flag
  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_sync_cfg_chn (
    .clk(chn_clock),
    .rst_in_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_reset_chn_n)
  );

  assign chn_hold = ~accept_chn | ~cfg_reset_chn_n;

  // the gates stay open in reset, so that every gated register also sees the reset on a clock edge
  // in simulation, where a reset that is low from time zero makes no event.
  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      channel_enable <= 4'b1111;
      dispatch_enable <= 1'b1;
    end else begin
      channel_enable <= channel_request;
      dispatch_enable <= dispatch_request;
    end

  // the dispatcher's clear is held until its region has been clocked with it, because a short clear
  // could otherwise pass while the gate is still closed.
  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n)
      dispatch_clear <= 1'b0;
    else
      dispatch_clear <= sample_clear | (dispatch_clear & ~dispatch_enable);

  // regional gates
  clock_gate u_gate_channel0 (
    .clk(core_clock),
    .enable(channel_enable[0]),
    .test_enable(scan_en),
    .gated_clk(channel_clock[0])
  );

  clock_gate u_gate_channel1 (
    .clk(core_clock),
    .enable(channel_enable[1]),
    .test_enable(scan_en),
    .gated_clk(channel_clock[1])
  );

  clock_gate u_gate_channel2 (
    .clk(core_clock),
    .enable(channel_enable[2]),
    .test_enable(scan_en),
    .gated_clk(channel_clock[2])
  );

  clock_gate u_gate_channel3 (
    .clk(core_clock),
    .enable(channel_enable[3]),
    .test_enable(scan_en),
    .gated_clk(channel_clock[3])
  );

  clock_gate u_gate_dispatch (
    .clk(core_clock),
    .enable(dispatch_enable),
    .test_enable(scan_en),
    .gated_clk(dispatch_clock)
  );

endmodule
