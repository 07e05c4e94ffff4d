module estimator import brx_pkg::*; (
  input  logic               clk_core,
  input  logic               rst_core_n,

  input  logic               start,
  input  logic               modulation,
  input  logic [7:0]         train_pos,
  input  logic [31:0]        core,

  output logic               read_enable,
  output logic [7:0]         read_address,
  input  cplx16_t            read_data,

  output logic               done,
  output cplx16_t            tap0,
  output cplx16_t            tap1,
  output cplx16_t            tap2,
  output logic signed [15:0] timing,
  output logic [15:0]        power
);

  localparam int MAC_OPS = 30;
  localparam int ENERGY_OPS = 6;

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    MAP,
    SQUARE,
    FINISH
  } phase_t;

  // decoded operation, carried along the multiplier pipeline
  typedef struct packed {
    logic       real_enable;
    logic       real_subtract;
    logic       imag_enable;
    logic       imag_subtract;
    logic       close;
    logic [1:0] row;
  } op_t;

  phase_t      phase;

  logic [6:0]  read_count;
  logic [6:0]  read_total;
  logic [1:0]  read_valid;
  logic [6:0]  sample_count;
  logic [3:0]  core_index;
  logic [1:0]  code [3];
  logic        sign_a;
  logic        sign_b;

  logic        term_valid;
  logic        term_last;
  logic [2:0]  term_lag;
  logic signed [17:0] term_i;
  logic signed [17:0] term_q;
  logic        restart;
  logic        scale_valid;
  logic [2:0]  scale_lag;
  logic signed [21:0] correlation_i;
  logic signed [21:0] correlation_q;
  cplx16_t     scaled;
  cplx16_t     lag_tap [5];
  cplx16_t     tap [3];

  logic [5:0]  op_count;
  logic        op_issue;
  logic [2:0]  op_valid;
  logic [2:0]  drain_count;
  op_t         op_decode;
  op_t         op_operand;
  op_t         op_partial;
  op_t         op_product;
  logic [2:0]  op_lag;
  logic        op_part_q;
  logic        op_square;
  logic signed [15:0] op_coefficient;

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] product;
  logic signed [33:0] sum_real;
  logic signed [33:0] sum_imag;
  logic signed [33:0] next_real;
  logic signed [33:0] next_imag;

  // the window P+5 to P+20 is read once for each lag, three for pi/4-QPSK and five for GMSK
  assign read_total = (modulation == MOD_GMSK) ? 7'd80 : 7'd48;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= IDLE;
      read_enable <= 1'b0;
      read_count <= 7'd0;
      read_valid <= 2'b00;
      sample_count <= 7'd0;
      op_valid <= 3'd0;
      op_count <= 6'd0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      read_enable <= 1'b0;
      read_valid <= {read_valid[0], read_enable};
      op_valid <= {op_valid[1:0], op_issue};
      if (read_valid[1])
        sample_count <= sample_count + 7'd1;
      if (op_issue)
        op_count <= op_count + 6'd1;

      case (phase)
        IDLE: begin
          read_count <= 7'd0;
          sample_count <= 7'd0;
          if (start)
            phase <= CORRELATE;
        end
        CORRELATE: begin
          if (read_count != read_total) begin
            read_enable <= 1'b1;
            read_count <= read_count + 7'd1;
          end
          if (sample_count == read_total && !term_valid && !scale_valid) begin
            phase <= (modulation == MOD_GMSK) ? MAP : SQUARE;
            op_count <= (modulation == MOD_GMSK) ? 6'd0 : 6'(MAC_OPS);
            drain_count <= 3'd0;
          end
        end
        MAP, SQUARE: begin
          if (!op_issue)
            drain_count <= drain_count + 3'd1;
          // the map leaves the pipeline before the squares read its taps
          if (drain_count == 3'd3) begin
            drain_count <= 3'd0;
            phase <= (phase == MAP) ? SQUARE : FINISH;
          end
        end
        FINISH: begin
          phase <= IDLE;
          done <= 1'b1;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // Sample t of lag l meets core symbol (t - l) mod 16, looked up with the read request. The index
  // is formed at four bits on its own, because inside the part-select it would widen to 32 bits
  // and leave the core for t < l.
  assign core_index = read_count[3:0] - 4'(read_count[6:4]);

  always_ff @(posedge clk_core) begin
    read_address <= train_pos + 8'd5 + 8'(read_count[3:0]);
    code[0] <= core[{core_index, 1'b0} +: 2];
    code[1] <= code[0];
    code[2] <= code[1];
  end

  // product with the conjugate symbol, an inverted part taken as its complement plus one
  assign sign_a = code[2][0];
  assign sign_b = code[2][1];

  always_ff @(posedge clk_core) begin
    if (modulation == MOD_GMSK) begin
      term_i <= (18'(read_data.i) ^ {18{sign_a}}) + 18'(sign_a);
      term_q <= (18'(read_data.q) ^ {18{sign_a}}) + 18'(sign_a);
    end else begin
      term_i <= (18'(read_data.i) ^ {18{sign_a}}) + (18'(read_data.q) ^ {18{sign_b}})
              + 18'({1'b0, sign_a} + {1'b0, sign_b});
      term_q <= (18'(read_data.q) ^ {18{sign_a}}) + (18'(read_data.i) ^ {18{~sign_b}})
              + 18'({1'b0, sign_a} + {1'b0, ~sign_b});
    end
    term_last <= (sample_count[3:0] == 4'hf);
    term_lag <= sample_count[6:4];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      term_valid <= 1'b0;
      scale_valid <= 1'b0;
      restart <= 1'b1;
    end else begin
      term_valid <= read_valid[1];
      scale_valid <= term_valid && term_last;
      if (start || (term_valid && term_last))
        restart <= 1'b1;
      else if (term_valid)
        restart <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (term_valid) begin
      correlation_i <= (restart ? 22'sd0 : correlation_i) + 22'(term_i);
      correlation_q <= (restart ? 22'sd0 : correlation_q) + 22'(term_q);
      scale_lag <= term_lag;
    end
  end

  // pi/4-QPSK lags are the taps (shift 5), GMSK lags are the estimates g (shift 4)
  assign scaled.i = sat16(40'(correlation_i >>> ((modulation == MOD_GMSK) ? 4 : 5)));
  assign scaled.q = sat16(40'(correlation_q >>> ((modulation == MOD_GMSK) ? 4 : 5)));

  always_ff @(posedge clk_core) begin
    if (scale_valid && modulation == MOD_GMSK)
      lag_tap[scale_lag] <= scaled;
  end

  // map coefficient of each operation, one nonzero part per entry
  always_comb begin
    op_decode = '0;
    op_lag = 3'd0;
    op_part_q = 1'b0;
    op_square = 1'b0;
    op_coefficient = 16'sd0;
    for (int op = 0; op < MAC_OPS; op++) begin
      logic imaginary;
      imaginary = (gmsk_map(op / 10, op % 10 / 2, 1'b0) == 14'sd0);
      if (op_count == 6'(op)) begin
        op_lag = 3'(op % 10 / 2);
        op_part_q = op[0];
        op_coefficient = 16'(gmsk_map(op / 10, op % 10 / 2, imaginary));
        // real coefficient: re += M g_i and im += M g_q
        // imaginary coefficient: im += M g_i and re -= M g_q
        op_decode.real_enable = (imaginary == op[0]);
        op_decode.real_subtract = imaginary;
        op_decode.imag_enable = (imaginary != op[0]);
        op_decode.close = (op % 10 == 9);
        op_decode.row = 2'(op / 10);
      end
    end
    // squares: real sum E0 + E1 + E2, imaginary sum E2 - E0
    for (int op = 0; op < ENERGY_OPS; op++) begin
      if (op_count == 6'(MAC_OPS + op)) begin
        op_square = 1'b1;
        op_part_q = op[0];
        op_decode.row = 2'(op / 2);
        op_decode.real_enable = 1'b1;
        op_decode.imag_enable = (op / 2 != 1);
        op_decode.imag_subtract = (op / 2 == 0);
      end
    end
  end

  assign op_issue = ((phase == MAP) && (op_count < 6'(MAC_OPS))) ||
                    ((phase == SQUARE) && (op_count < 6'(MAC_OPS + ENERGY_OPS)));

  always_ff @(posedge clk_core) begin
    if (op_issue) begin
      if (op_square) begin
        operand_a <= op_part_q ? tap[op_decode.row].q : tap[op_decode.row].i;
        operand_b <= op_part_q ? tap[op_decode.row].q : tap[op_decode.row].i;
      end else begin
        operand_a <= op_part_q ? lag_tap[op_lag].q : lag_tap[op_lag].i;
        operand_b <= op_coefficient;
      end
    end
    op_operand <= op_decode;
    op_partial <= op_operand;
    op_product <= op_partial;
  end

  // Two-stage multiply, split on the low byte of operand b. The low product is kept at 24 bits,
  // its exact range, because a 25th bit would only repeat the sign and synthesis merges the two.
  always_ff @(posedge clk_core) begin
    product_low <= 24'(operand_a * $signed({1'b0, operand_b[7:0]}));
    product_high <= operand_a * $signed(operand_b[15:8]);
    product <= 32'(product_low) + (32'(product_high) <<< 8);
  end

  assign next_real = op_product.real_subtract ? sum_real - 34'(product) : sum_real + 34'(product);
  assign next_imag = op_product.imag_subtract ? sum_imag - 34'(product) : sum_imag + 34'(product);

  always_ff @(posedge clk_core) begin
    logic signed [33:0] row_real;
    logic signed [33:0] row_imag;
    row_real = op_product.real_enable ? next_real : sum_real;
    row_imag = op_product.imag_enable ? next_imag : sum_imag;

    if (scale_valid && modulation == MOD_PI4QPSK)
      tap[scale_lag[1:0]] <= scaled;

    if (start || (op_valid[2] && op_product.close)) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (op_valid[2]) begin
      sum_real <= row_real;
      sum_imag <= row_imag;
    end
    if (op_valid[2] && op_product.close) begin
      tap[op_product.row].i <= sat16(40'(row_real >>> 12));
      tap[op_product.row].q <= sat16(40'(row_imag >>> 12));
    end

    if (phase == FINISH) begin
      timing <= sat16(40'(sum_imag >>> 12));
      power <= (sum_real[33:28] != 6'd0) ? 16'hffff : sum_real[27:12];
    end
  end

  assign tap0 = tap[0];
  assign tap1 = tap[1];
  assign tap2 = tap[2];

endmodule
