module acs_unit
  import brx_pkg::*;
(
  input  logic             clk,
  input  logic [3:0][9:0]  branch_metrics,
  input  logic [3:0][13:0] path_metrics,
  input  logic             pair_only,
  output logic [1:0]       winner,
  output logic [13:0]      metric
);

  // candidate pairs p = 0 to 5 (early, late): (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int early(input int p);
    return (p < 3) ? 0 : (p < 5) ? 1 : 2;
  endfunction

  function automatic int late(input int p);
    return (p < 3) ? p + 1 : (p < 5) ? p - 1 : 3;
  endfunction

  // top bit of a + b, with a log-depth carry into it
  function automatic logic sum_sign(input logic [13:0] a, input logic [13:0] b);
    logic [12:0] carry_generate;
    logic [12:0] carry_propagate;
    carry_generate = a[12:0] & b[12:0];
    carry_propagate = a[12:0] ^ b[12:0];
    for (int span = 1; span < 13; span = 2 * span)
      for (int i = 12; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    return a[13] ^ b[13] ^ carry_generate[12];
  endfunction

  logic              pair_held;
  logic [3:0][9:0]   branch_held;
  logic [5:0][10:0]  branch_delta;
  logic [3:0][13:0]  candidate;
  logic [5:0]        later_less;
  logic [3:0]        select;

  // branch metrics and their differences, one stage ahead of the loop
  always_ff @(posedge clk) begin
    pair_held <= pair_only;
    branch_held <= branch_metrics;
    for (int p = 0; p < 6; p++)
      branch_delta[p] <= 11'(branch_metrics[late(p)]) - 11'(branch_metrics[early(p)]);
  end

  // candidate metrics
  always_comb
    for (int x = 0; x < 4; x++)
      candidate[x] = path_metrics[x] + 14'(branch_held[x]);

  // pairwise compares: sign of PM_late - PM_early + delta, reduced to two rows first
  for (genvar p = 0; p < 6; p++) begin : g_compare
    logic [13:0] late_metric;
    logic [13:0] early_inverted;
    logic [13:0] delta;
    logic [13:0] row_sum;
    logic [13:0] row_carry;

    assign late_metric = path_metrics[late(p)];
    assign early_inverted = ~path_metrics[early(p)];
    assign delta = 14'(signed'(branch_delta[p]));
    assign row_sum = late_metric ^ early_inverted ^ delta;
    assign row_carry = (late_metric & early_inverted) | (late_metric & delta) | (early_inverted & delta);

    // the free low bit of the carry row takes the +1 of the two's complement
    assign later_less[p] = sum_sign(row_sum, {row_carry[12:0], 1'b1});
  end

  // first minimum: strictly less than every earlier candidate, not greater than any later one
  always_comb begin
    select[0] = ~later_less[0] & (pair_held | (~later_less[1] & ~later_less[2]));
    select[1] = later_less[0] & (pair_held | (~later_less[3] & ~later_less[4]));
    select[2] = ~pair_held & later_less[1] & later_less[3] & ~later_less[5];
    select[3] = ~pair_held & later_less[2] & later_less[4] & later_less[5];
  end

  assign winner = {select[2] | select[3], select[1] | select[3]};

  always_comb begin
    metric = '0;
    for (int x = 0; x < 4; x++)
      metric = metric | ({14{select[x]}} & candidate[x]);
  end

endmodule
