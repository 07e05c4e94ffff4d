module measurement import brx_pkg::*; (
  input  logic               clk_core,
  input  logic               rst_core_n,

  input  logic               start,
  input  logic               modulation,
  input  logic [7:0]         length_m1,
  input  logic [15:0]        tag,
  input  logic signed [15:0] timing,
  input  logic [15:0]        power,

  input  logic               decision_valid,
  input  logic [7:0]         decision_step,
  input  cplx16_t            decision_symbol,
  input  logic [1:0]         decision_centre,
  input  logic               finish,

  output logic               idle,

  output logic               meas_valid,
  input  logic               meas_ready,
  output logic [15:0]        meas_tag,
  output logic [15:0]        meas_timing,
  output logic [15:0]        meas_freq,
  output logic [15:0]        meas_power
);

  logic               collecting;
  logic               multiplying;
  logic               rounding;
  logic [4:0]         bit_count;
  logic [7:0]         half;

  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic               first_half;

  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [15:0] c1_i;
  logic signed [15:0] c1_q;
  logic signed [15:0] c2_i;
  logic signed [15:0] c2_q;
  logic signed [31:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [32:0] cross_sum;

  logic signed [17:0] term_i;
  logic signed [17:0] term_q;
  logic               term_valid;
  logic               term_first;

  assign idle = ~collecting & ~multiplying & ~rounding & ~meas_valid;

  // received symbol times the conjugate of the decided centre-tap symbol, an inverted part taken as
  // its complement plus one
  always_ff @(posedge clk_core) begin
    logic sign_a;
    logic sign_b;
    sign_a = decision_centre[0];
    sign_b = decision_centre[1];
    if (modulation == MOD_GMSK) begin
      term_i <= (18'(decision_symbol.i) ^ {18{sign_a}}) + 18'(sign_a);
      term_q <= (18'(decision_symbol.q) ^ {18{sign_a}}) + 18'(sign_a);
    end else begin
      term_i <= (18'(decision_symbol.i) ^ {18{sign_a}}) + (18'(decision_symbol.q) ^ {18{sign_b}})
              + 18'({1'b0, sign_a} + {1'b0, sign_b});
      term_q <= (18'(decision_symbol.q) ^ {18{sign_a}}) + (18'(decision_symbol.i) ^ {18{~sign_b}})
              + 18'({1'b0, sign_a} + {1'b0, ~sign_b});
    end
    term_first <= (decision_step < half);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      term_valid <= 1'b0;
    else
      term_valid <= decision_valid & collecting;
  end

  // the traceback runs from the last symbol down, so the second half is summed first
  assign scaled_i = sat16(40'(sum_i >>> 8));
  assign scaled_q = sat16(40'(sum_q >>> 8));
  assign c1_i = first_half ? scaled_i : 16'sd0;
  assign c1_q = first_half ? scaled_q : 16'sd0;

  always_ff @(posedge clk_core) begin
    if (start) begin
      half <= 8'((9'(length_m1) + 9'd1) >> 1);
      sum_i <= '0;
      sum_q <= '0;
      first_half <= 1'b0;
      meas_tag <= tag;
      meas_timing <= timing;
      meas_power <= power;
    end else if (term_valid) begin
      if (term_first && !first_half) begin
        c2_i <= scaled_i;
        c2_q <= scaled_q;
        sum_i <= 25'(term_i);
        sum_q <= 25'(term_q);
        first_half <= 1'b1;
      end else begin
        sum_i <= sum_i + 25'(term_i);
        sum_q <= sum_q + 25'(term_q);
      end
    end else if (finish && !first_half) begin
      c2_i <= scaled_i;
      c2_q <= scaled_q;
    end
  end

  // freq = (C2_Q C1_I - C2_I C1_Q) >> 16, one bit of each product a cycle
  always_ff @(posedge clk_core) begin
    if (finish) begin
      multiplicand <= first_half ? 32'(c2_q) : 32'(scaled_q);
      multiplier <= c1_i;
      cross_sum <= '0;
    end else if (multiplying) begin
      logic subtract;
      // the sign bit of the multiplier weighs -2^15, and the second product is subtracted
      subtract = (bit_count[3:0] == 4'd15) ^ bit_count[4];
      if (multiplier[0])
        cross_sum <= subtract ? cross_sum - 33'(multiplicand) : cross_sum + 33'(multiplicand);
      if (bit_count == 5'd15) begin
        multiplicand <= 32'(c2_i);
        multiplier <= c1_q;
      end else begin
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >> 1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      collecting <= 1'b0;
      multiplying <= 1'b0;
      rounding <= 1'b0;
      bit_count <= 5'd0;
      meas_valid <= 1'b0;
    end else begin
      rounding <= 1'b0;
      if (start)
        collecting <= 1'b1;
      if (finish) begin
        collecting <= 1'b0;
        multiplying <= 1'b1;
        bit_count <= 5'd0;
      end else if (multiplying) begin
        bit_count <= bit_count + 5'd1;
        if (bit_count == 5'd31) begin
          multiplying <= 1'b0;
          rounding <= 1'b1;
        end
      end
      if (rounding)
        meas_valid <= 1'b1;
      else if (meas_valid && meas_ready)
        meas_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rounding)
      meas_freq <= sat16(40'(cross_sum >>> 16));
  end

endmodule
