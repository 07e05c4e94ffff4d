package brx_pkg;

  // sizing
  localparam int BRANCH_UNITS = 8;
  localparam int ACS_UNITS = BRANCH_UNITS / 4;

  // modulation codes
  localparam logic MOD_PI4QPSK = 1'b0;
  localparam logic MOD_GMSK = 1'b1;

  // derotation steps of the NCO, in units of 2^-24 cycle a sample
  localparam logic [23:0] MOD_STEP_PI4QPSK = 24'h10_0000;
  localparam logic [23:0] MOD_STEP_GMSK = 24'h20_0000;

  // scaling of branch metrics and soft values
  localparam int BM_SHIFT = 6;
  localparam int BM_DIFF_MAX = 255;
  localparam int BM_OUT_SHIFT = 7;
  localparam int SOFT_SHIFT = 8;

  // least-squares map from five GMSK correlation lags to three channel taps, Q12
  function automatic logic signed [13:0] gmsk_map(input int unsigned row, input int unsigned lag, input logic imaginary);
    logic signed [13:0] value;
    value = 14'sd0;
    case ({imaginary, 4'(row), 4'(lag)})
      9'b0_0000_0001: value = 14'sd4071;
      9'b0_0000_0011: value = -14'sd216;
      9'b0_0001_0000: value = 14'sd612;
      9'b0_0001_0010: value = 14'sd4594;
      9'b0_0001_0100: value = 14'sd612;
      9'b0_0010_0001: value = -14'sd216;
      9'b0_0010_0011: value = 14'sd4071;
      9'b1_0000_0000: value = -14'sd1171;
      9'b1_0000_0010: value = -14'sd1072;
      9'b1_0000_0100: value = -14'sd207;
      9'b1_0001_0001: value = 14'sd995;
      9'b1_0001_0011: value = -14'sd995;
      9'b1_0010_0000: value = 14'sd207;
      9'b1_0010_0010: value = 14'sd1072;
      9'b1_0010_0100: value = 14'sd1171;
      default: value = 14'sd0;
    endcase
    return value;
  endfunction

  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } cplx16_t;

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767)
      return 16'sd32767;
    else if (value < -40'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // tap times symbol, symbol given by its sign bits (1 means -1)
  function automatic logic signed [17:0] mul_sign(input logic signed [15:0] value, input logic negative);
    return negative ? -18'(value) : 18'(value);
  endfunction

  // expected pi/4-QPSK sample for symbols a0 (newest), a1, a2; code bit 0 is I, bit 1 is Q
  function automatic cplx16_t expected_qpsk(input cplx16_t h0, input cplx16_t h1, input cplx16_t h2,
                                            input logic [1:0] a0, input logic [1:0] a1, input logic [1:0] a2);
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    cplx16_t result;
    sum_i = 20'(mul_sign(h0.i, a0[0])) - 20'(mul_sign(h0.q, a0[1]))
          + 20'(mul_sign(h1.i, a1[0])) - 20'(mul_sign(h1.q, a1[1]))
          + 20'(mul_sign(h2.i, a2[0])) - 20'(mul_sign(h2.q, a2[1]));
    sum_q = 20'(mul_sign(h0.i, a0[1])) + 20'(mul_sign(h0.q, a0[0]))
          + 20'(mul_sign(h1.i, a1[1])) + 20'(mul_sign(h1.q, a1[0]))
          + 20'(mul_sign(h2.i, a2[1])) + 20'(mul_sign(h2.q, a2[0]));
    result.i = sat16(40'(sum_i));
    result.q = sat16(40'(sum_q));
    return result;
  endfunction

  // five GMSK coefficients from three channel taps: the taps convolved once with (j/4, 1, -j/4)
  function automatic cplx16_t gmsk_coefficient(input cplx16_t h0, input cplx16_t h1, input cplx16_t h2,
                                               input int unsigned index);
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    cplx16_t result;
    sum_i = 20'sd0;
    sum_q = 20'sd0;
    // j/4 times the tap of lag index
    if (index <= 2) begin
      cplx16_t t;
      t = (index == 0) ? h0 : (index == 1) ? h1 : h2;
      sum_i = sum_i + 20'((-18'(t.q)) >>> 2);
      sum_q = sum_q + 20'(18'(t.i) >>> 2);
    end
    // 1 times the tap of lag index-1
    if (index >= 1 && index <= 3) begin
      cplx16_t t;
      t = (index == 1) ? h0 : (index == 2) ? h1 : h2;
      sum_i = sum_i + 20'(t.i);
      sum_q = sum_q + 20'(t.q);
    end
    // -j/4 times the tap of lag index-2
    if (index >= 2) begin
      cplx16_t t;
      t = (index == 2) ? h0 : (index == 3) ? h1 : h2;
      sum_i = sum_i + 20'(18'(t.q) >>> 2);
      sum_q = sum_q + 20'((-18'(t.i)) >>> 2);
    end
    result.i = sat16(40'(sum_i));
    result.q = sat16(40'(sum_q));
    return result;
  endfunction

  // expected GMSK sample for bits b0 (newest) to b4; a set bit means -1
  function automatic cplx16_t expected_gmsk(input cplx16_t g0, input cplx16_t g1, input cplx16_t g2,
                                            input cplx16_t g3, input cplx16_t g4, input logic [4:0] bits);
    logic signed [20:0] sum_i;
    logic signed [20:0] sum_q;
    cplx16_t result;
    sum_i = 21'(mul_sign(g0.i, bits[0])) + 21'(mul_sign(g1.i, bits[1])) + 21'(mul_sign(g2.i, bits[2]))
          + 21'(mul_sign(g3.i, bits[3])) + 21'(mul_sign(g4.i, bits[4]));
    sum_q = 21'(mul_sign(g0.q, bits[0])) + 21'(mul_sign(g1.q, bits[1])) + 21'(mul_sign(g2.q, bits[2]))
          + 21'(mul_sign(g3.q, bits[3])) + 21'(mul_sign(g4.q, bits[4]));
    result.i = sat16(40'(sum_i));
    result.q = sat16(40'(sum_q));
    return result;
  endfunction

  function automatic logic signed [8:0] bm_difference(input logic signed [15:0] received, input logic signed [15:0] expected);
    logic signed [16:0] difference;
    logic signed [16:0] scaled;
    difference = 17'(received) - 17'(expected);
    scaled = difference >>> BM_SHIFT;
    if (scaled > 17'sd255)
      return 9'sd255;
    else if (scaled < -17'sd255)
      return -9'sd255;
    else
      return scaled[8:0];
  endfunction

  // squared distance, scaled to ten bits (at most 1016)
  function automatic logic [9:0] branch_metric(input cplx16_t received, input cplx16_t expected);
    logic signed [8:0] diff_i;
    logic signed [8:0] diff_q;
    logic signed [17:0] wide_i;
    logic signed [17:0] wide_q;
    logic [16:0] energy;
    diff_i = bm_difference(received.i, expected.i);
    diff_q = bm_difference(received.q, expected.q);
    wide_i = 18'(diff_i);
    wide_q = 18'(diff_q);
    energy = 17'(wide_i * wide_i) + 17'(wide_q * wide_q);
    return 10'(energy >> BM_OUT_SHIFT);
  endfunction

  // modular order of 14-bit path metrics: a is smaller than b
  function automatic logic metric_less(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] difference;
    difference = a - b;
    return difference[13];
  endfunction

endpackage
