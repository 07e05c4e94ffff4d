module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic async_clear_n;

  // a reset taken from another domain is synchronized on both edges, so that logic which keeps
  // running sees its assertion on a clock edge and can use it as a synchronous clear
  assign async_clear_n = SYNC_ASSERT ? 1'b1 : rst_in_n;

  always_ff @(posedge clk or negedge async_clear_n)
    if (!async_clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end

  // no shifted pattern may reset a register
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_in_n),
    .S(scan_mode),
    .X(rst_out_n)
  );

endmodule
