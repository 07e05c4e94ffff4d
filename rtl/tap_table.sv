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

  // operand times a symbol: code 0 gives (x, y), 1 (-y, x), 2 (y, -x), 3 (-x, -y)
  function automatic sum_t rotate(input operand_t value, input logic [1:0] code);
    sum_t result;
    case (code)
      2'd0: begin
        result.i = 19'(value.x);
        result.q = 19'(value.y);
      end
      2'd1: begin
        result.i = -19'(value.y);
        result.q = 19'(value.x);
      end
      2'd2: begin
        result.i = 19'(value.y);
        result.q = -19'(value.x);
      end
      default: begin
        result.i = -19'(value.x);
        result.q = -19'(value.y);
      end
    endcase
    return result;
  endfunction

  // a pi/4-QPSK tap is held as (i - q, i + q), so that its product with a symbol is a rotation
  function automatic operand_t qpsk_operand(input cplx16_t tap);
    operand_t result;
    result.x = 17'(tap.i) - 17'(tap.q);
    result.y = 17'(tap.i) + 17'(tap.q);
    return result;
  endfunction

  function automatic operand_t gmsk_operand(input cplx16_t coefficient);
    operand_t result;
    result.x = 17'(coefficient.i);
    result.y = 17'(coefficient.q);
    return result;
  endfunction

  cplx16_t  [4:0]                gmsk;
  logic                          gmsk_mode;
  logic                          combine;
  operand_t [4:0]                operand;
  sum_t     [ACS_UNITS-1:0]      partial;
  logic     [2:0]                partial_cycle;
  cplx16_t  [BRANCH_UNITS-1:0]   entry;

  always_comb
    for (int i = 0; i < 5; i++)
      gmsk[i] = gmsk_coefficient(tap0, tap1, tap2, i);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gmsk_mode <= 1'b0;
      combine <= 1'b0;
    end else begin
      if (load)
        gmsk_mode <= modulation == MOD_GMSK;
      combine <= load;
    end

  // Operands are loaded once a burst: 0 to 2 feed the partial sums, 3 and 4 the last term of
  // each entry. For GMSK the last two become g'3 + g'4 and g'3 - g'4 in the cycle after the
  // load, which keeps the coefficient sums and their combination in separate cycles.
  always_ff @(posedge clk)
    if (load) begin
      if (modulation == MOD_GMSK) begin
        operand[0] <= gmsk_operand(gmsk[0]);
        operand[1] <= gmsk_operand(gmsk[1]);
        operand[2] <= gmsk_operand(gmsk[2]);
        operand[3] <= gmsk_operand(gmsk[3]);
      end else begin
        operand[0] <= qpsk_operand(tap0);
        operand[1] <= qpsk_operand(tap1);
        operand[2] <= '0;
        operand[3] <= qpsk_operand(tap2);
      end
      operand[4] <= gmsk_operand(gmsk[4]);
    end else if (combine && gmsk_mode) begin
      operand[3].x <= operand[3].x + operand[4].x;
      operand[3].y <= operand[3].y + operand[4].y;
      operand[4].x <= operand[3].x - operand[4].x;
      operand[4].y <= operand[3].y - operand[4].y;
    end

  // partial sums of the states of one cycle
  always_ff @(posedge clk) begin
    partial_cycle <= cycle;
    for (int a = 0; a < ACS_UNITS; a++) begin
      logic [4:0] state;
      logic [2:0][1:0] code;
      sum_t [2:0] terms;
      state = 5'(ACS_UNITS * cycle + a);
      if (gmsk_mode)
        code = {{2{state[1]}}, {2{state[2]}}, {2{state[3]}}};
      else
        code = {2'd0, state[1:0], state[3:2]};
      terms[0] = rotate(operand[0], code[0]);
      terms[1] = rotate(operand[1], code[1]);
      terms[2] = rotate(operand[2], code[2]);
      partial[a].i <= terms[0].i + terms[1].i + terms[2].i;
      partial[a].q <= terms[0].q + terms[1].q + terms[2].q;
    end
  end

  // entries: the partial sum of state s plus the term of the oldest symbol x
  always_comb
    for (int j = 0; j < BRANCH_UNITS; j++) begin
      logic [4:0] state;
      logic [1:0] x;
      sum_t last;
      sum_t total;
      state = 5'(ACS_UNITS * partial_cycle + j / 4);
      x = 2'(j % 4);
      if (gmsk_mode)
        last = rotate((state[0] ^ x[0]) ? operand[4] : operand[3], {2{state[0]}});
      else
        last = rotate(operand[3], x);
      total.i = partial[j / 4].i + last.i;
      total.q = partial[j / 4].q + last.q;
      entry[j].i = sat16(40'(total.i));
      entry[j].q = sat16(40'(total.q));
    end

  always_ff @(posedge clk)
    expected <= entry;

endmodule
