module tap_table
  import brx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       load,
  input  logic                       modulation,
  input  cplx16_t                    tap0,
  input  cplx16_t                    tap1,
  input  cplx16_t                    tap2,
  input  logic [2:0]                 cycle,
  output cplx16_t [BRANCH_UNITS-1:0] expected
);

  typedef struct packed {
    logic signed [16:0] y;
    logic signed [16:0] x;
  } operand_t;

  typedef struct packed {
    logic signed [18:0] q;
    logic signed [18:0] i;
  } sum_t;

  // A negative term is kept inverted, and the one that completes its negation is added as a
  // carry. This keeps the sign changes out of the carry chains.
  typedef struct packed {
    logic        negative_q;
    logic        negative_i;
    logic [18:0] q;
    logic [18:0] i;
  } term_t;

  // operand times a symbol: code 0 gives (x, y), 1 (-y, x), 2 (y, -x), 3 (-x, -y)
  function automatic term_t rotate(input operand_t value, input logic [1:0] code);
    term_t result;
    result.i = (code[0] ^ code[1]) ? 19'(value.y) : 19'(value.x);
    result.q = (code[0] ^ code[1]) ? 19'(value.x) : 19'(value.y);
    result.negative_i = code[0];
    result.negative_q = code[1];
    result.i = result.i ^ {19{result.negative_i}};
    result.q = result.q ^ {19{result.negative_q}};
    return result;
  endfunction

  // a pi/4-QPSK tap is held as (i - q, i + q), so that its product with a symbol is a rotation
  function automatic operand_t qpsk_operand(input cplx16_t tap);
    operand_t result;
    result.x = 17'(tap.i) - 17'(tap.q);
    result.y = 17'(tap.i) + 17'(tap.q);
    return result;
  endfunction

  function automatic operand_t gmsk_operand(input cplx16_t value);
    operand_t result;
    result.x = 17'(value.i);
    result.y = 17'(value.q);
    return result;
  endfunction

  cplx16_t  [4:0]                coefficient;
  logic                          gmsk_mode;
  logic                          combine;
  operand_t [1:0]                operand;
  cplx16_t                       middle;
  operand_t [4:3]                tail;
  sum_t     [ACS_UNITS-1:0]      partial;
  logic     [2:0]                partial_cycle;
  cplx16_t  [BRANCH_UNITS-1:0]   entry;

  always_comb
    for (int i = 0; i < 5; i++)
      coefficient[i] = gmsk_coefficient(tap0, tap1, tap2, i);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gmsk_mode <= 1'b0;
      combine <= 1'b0;
    end else begin
      if (load)
        gmsk_mode <= modulation == MOD_GMSK;
      combine <= load;
    end

  // Operands are loaded once a burst: 0, 1 and the middle coefficient feed the partial sums, tail
  // 3 and 4 the last term of each entry. For GMSK the tail becomes g'3 + g'4 and g'3 - g'4 in the
  // cycle after the load, which keeps the coefficient sums and their combination in separate
  // cycles. The middle coefficient is held at 16 bits, since it only ever takes a 16-bit value and
  // a 17th bit would repeat the sign.
  always_ff @(posedge clk)
    if (load) begin
      if (modulation == MOD_GMSK) begin
        operand[0] <= gmsk_operand(coefficient[0]);
        operand[1] <= gmsk_operand(coefficient[1]);
        middle <= coefficient[2];
        tail[3] <= gmsk_operand(coefficient[3]);
      end else begin
        operand[0] <= qpsk_operand(tap0);
        operand[1] <= qpsk_operand(tap1);
        middle <= '0;
        tail[3] <= qpsk_operand(tap2);
      end
      tail[4] <= gmsk_operand(coefficient[4]);
    end else if (combine && gmsk_mode) begin
      tail[3].x <= tail[3].x + tail[4].x;
      tail[3].y <= tail[3].y + tail[4].y;
      tail[4].x <= tail[3].x - tail[4].x;
      tail[4].y <= tail[3].y - tail[4].y;
    end

  always_ff @(posedge clk)
    partial_cycle <= cycle;

  // partial sums of the states of one cycle
  for (genvar a = 0; a < ACS_UNITS; a++) begin : g_partial
    logic [4:0]      state;
    logic [2:0][1:0] code;
    term_t           term0;
    term_t           term1;
    term_t           term2;

    assign state = 5'(ACS_UNITS * cycle + a);
    assign code = gmsk_mode ? {{2{state[1]}}, {2{state[2]}}, {2{state[3]}}} : {2'd0, state[1:0], state[3:2]};
    assign term0 = rotate(operand[0], code[0]);
    assign term1 = rotate(operand[1], code[1]);
    assign term2 = rotate(gmsk_operand(middle), code[2]);

    always_ff @(posedge clk) begin
      partial[a].i <= term0.i + term1.i + term2.i + 19'(term0.negative_i) + 19'(term1.negative_i) + 19'(term2.negative_i);
      partial[a].q <= term0.q + term1.q + term2.q + 19'(term0.negative_q) + 19'(term1.negative_q) + 19'(term2.negative_q);
    end
  end

  // entries: the partial sum of the state plus the term of its oldest symbols
  for (genvar j = 0; j < BRANCH_UNITS; j++) begin : g_entry
    logic [4:0] state;
    logic [1:0] x;
    term_t      last;
    sum_t       total;

    assign state = 5'(ACS_UNITS * partial_cycle + j / 4);
    assign x = 2'(j % 4);
    assign last = gmsk_mode ? rotate((state[0] ^ x[0]) ? tail[4] : tail[3], {2{state[0]}}) : rotate(tail[3], x);
    assign total.i = partial[j / 4].i + last.i + 19'(last.negative_i);
    assign total.q = partial[j / 4].q + last.q + 19'(last.negative_q);
    assign entry[j].i = sat16(40'(total.i));
    assign entry[j].q = sat16(40'(total.q));
  end

  always_ff @(posedge clk)
    expected <= entry;

endmodule
