module branch_metric_unit
  import brx_pkg::*;
(
  input  logic       clk,
  input  cplx16_t    received,
  input  cplx16_t    expected,
  output logic [9:0] metric
);

  logic signed [8:0] difference_i;
  logic signed [8:0] difference_q;
  logic [1:0]        negative;
  logic [1:0][7:0]   magnitude;
  logic [17:0][16:0] row;
  logic [16:0]       energy;

  // scaled and clamped differences
  assign difference_i = bm_difference(received.i, expected.i);
  assign difference_q = bm_difference(received.q, expected.q);

  // A negative difference is kept as its ones' complement m = |d| - 1, which needs no carry,
  // and the square stage adds the missing 2m + 1.
  always_ff @(posedge clk) begin
    negative <= {difference_q[8], difference_i[8]};
    magnitude[0] <= difference_i[7:0] ^ {8{difference_i[8]}};
    magnitude[1] <= difference_q[7:0] ^ {8{difference_q[8]}};
  end

  // squares: bit i of m adds (1 + 4 (m >> (i+1))) << 2i to m^2
  for (genvar p = 0; p < 2; p++) begin : g_part
    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign row[9*p+i] = magnitude[p][i] ? (17'(magnitude[p] >> (i + 1)) << (2 * i + 2)) | (17'd1 << (2 * i)) : '0;
    end
    assign row[9*p+8] = negative[p] ? 17'({magnitude[p], 1'b1}) : '0;
  end

  assign energy = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7] + row[8]
                + row[9] + row[10] + row[11] + row[12] + row[13] + row[14] + row[15] + row[16] + row[17];

  always_ff @(posedge clk)
    metric <= energy[16:BM_OUT_SHIFT];

endmodule
