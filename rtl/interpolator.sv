module interpolator import brx_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_abort,
  input  logic        in_first,
  input  logic        in_second,
  input  logic        in_flush,
  input  logic [31:0] in_sample,

  input  logic [15:0] delay,
  output logic        delay_taken,

  output logic        out_valid,
  output logic        out_abort,
  output logic        out_last,
  output logic [31:0] out_symbol,

  output logic        busy
);

  typedef struct packed {
    logic signed [18:0] a3;
    logic signed [19:0] a2;
    logic signed [16:0] a1;
    logic signed [15:0] v0;
  } coefficients_t;

  cplx16_t                  history [3];
  cplx16_t                  current;
  logic                     odd_next;
  logic                     whole;
  logic [14:0]              fraction;
  logic                     trigger;
  logic                     slot_free;
  logic                     abort_pending;
  logic                     abort_launch;
  logic                     launch;

  logic                     view_valid;
  logic                     view_odd;
  logic                     view_abort;
  logic                     view_last;
  logic [14:0]              view_mu;
  cplx16_t                  view [4];
  logic signed [15:0]       part [4];

  logic                     farrow_valid;
  logic                     farrow_odd;
  logic                     farrow_abort;
  logic                     farrow_last;
  logic [14:0]              farrow_mu;
  coefficients_t            farrow;

  logic [10:0][36:0]        cubic_rows;
  logic [36:0]              cubic_reduced_sum;
  logic [36:0]              cubic_reduced_carry;
  logic                     cubic_valid;
  logic                     cubic_odd;
  logic                     cubic_abort;
  logic                     cubic_last;
  logic [14:0]              cubic_mu;
  logic [36:0]              cubic_sum;
  logic [36:0]              cubic_carry;
  logic signed [16:0]       cubic_a1;
  logic signed [15:0]       cubic_v0;
  logic [36:0]              cubic_total;

  logic                     t2_valid;
  logic                     t2_odd;
  logic                     t2_abort;
  logic                     t2_last;
  logic [14:0]              t2_mu;
  logic signed [20:0]       t2;
  logic signed [16:0]       t2_a1;
  logic signed [15:0]       t2_v0;

  logic [10:0][36:0]        square_rows;
  logic [36:0]              square_reduced_sum;
  logic [36:0]              square_reduced_carry;
  logic                     square_valid;
  logic                     square_odd;
  logic                     square_abort;
  logic                     square_last;
  logic [14:0]              square_mu;
  logic [36:0]              square_sum;
  logic [36:0]              square_carry;
  logic signed [15:0]       square_v0;
  logic [36:0]              square_total;

  logic                     t1_valid;
  logic                     t1_odd;
  logic                     t1_abort;
  logic                     t1_last;
  logic [14:0]              t1_mu;
  logic signed [20:0]       t1;
  logic signed [15:0]       t1_v0;

  logic [10:0][36:0]        linear_rows;
  logic [36:0]              linear_reduced_sum;
  logic [36:0]              linear_reduced_carry;
  logic                     linear_valid;
  logic                     linear_odd;
  logic                     linear_abort;
  logic                     linear_last;
  logic [36:0]              linear_sum;
  logic [36:0]              linear_carry;
  logic signed [36:0]       linear_total;
  logic signed [15:0]       symbol_part;
  logic signed [15:0]       symbol_i;

  // Farrow coefficients of one part, from the window v_-1, v_0, v_1 and the newest sample v_2
  function automatic coefficients_t coefficients(input logic signed [15:0] v_m1, input logic signed [15:0] v_0,
                                                 input logic signed [15:0] v_1, input logic signed [15:0] v_2);
    coefficients_t result;
    logic signed [17:0] difference;
    difference = 18'(v_0) - 18'(v_1);
    result.a3 = 19'(v_2) - 19'(v_m1) + 19'(difference) + (19'(difference) <<< 1);
    result.a2 = (20'(v_m1) <<< 1) - 20'(v_0) - (20'(v_0) <<< 2) + (20'(v_1) <<< 2) - 20'(v_2);
    result.a1 = 17'(v_1) - 17'(v_m1);
    result.v0 = v_0;
    return result;
  endfunction

  // Radix-4 Booth rows of a signed value times the unsigned mu, a row with the ones that complete
  // the negated rows, the signed addend at its offset, and the constant that cancels the offsets
  // of the sign bits, which are inverted instead of extended.
  function automatic logic [10:0][36:0] multiply_rows(input logic [20:0] value, input int value_sign,
                                                      input logic [14:0] mu, input logic [20:0] addend,
                                                      input int addend_sign, input int addend_offset);
    logic [10:0][36:0] rows;
    logic [21:0]       wide;
    logic [17:0]       padded;
    logic [2:0]        digit;
    logic [21:0]       partial;
    logic [20:0]       shifted;
    logic [36:0]       offset;
    wide = {value[20], value};
    padded = {2'b00, mu, 1'b0};
    offset = '0;
    rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      digit = padded[2*k +: 3];
      partial = ((wide & {22{digit[1] ^ digit[0]}}) | ({wide[20:0], 1'b0} & {22{(digit == 3'b100) | (digit == 3'b011)}}))
              ^ {22{digit[2]}};
      for (int j = 0; j < 22; j++)
        if (j == value_sign + 1)
          partial[j] = ~partial[j];
        else if (j > value_sign + 1)
          partial[j] = 1'b0;
      rows[k] = 37'(partial) << (2 * k);
      rows[8][2*k] = digit[2];
      offset = offset - (37'd1 << (value_sign + 1 + 2 * k));
    end
    shifted = addend;
    for (int j = 0; j < 21; j++)
      if (j == addend_sign)
        shifted[j] = ~shifted[j];
      else if (j > addend_sign)
        shifted[j] = 1'b0;
    rows[9] = 37'(shifted) << addend_offset;
    rows[10] = offset - (37'd1 << (addend_sign + addend_offset));
    return rows;
  endfunction

  // Symbol k needs samples 2k + n0 - 1 to 2k + n0 + 2, so it is launched as the last of them
  // arrives. The zero samples that follow a complete burst launch its last symbol.
  assign current = in_sample;
  assign trigger = in_valid & ~in_abort & ~in_first & ~in_second & (odd_next == whole);
  assign slot_free = ~(view_valid & ~view_odd);
  assign abort_launch = slot_free & (abort_pending | (in_valid & in_abort));
  assign launch = trigger | abort_launch;
  assign delay_taken = in_valid & in_second;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      odd_next <= 1'b0;
      whole <= 1'b0;
      fraction <= 15'd0;
      abort_pending <= 1'b0;
    end else begin
      if (in_valid && !in_abort)
        odd_next <= in_first | ~odd_next;
      if (delay_taken) begin
        whole <= delay[15];
        fraction <= delay[14:0];
      end
      abort_pending <= ~slot_free & (abort_pending | (in_valid & in_abort));
    end

  always_ff @(posedge clk)
    if (in_valid && !in_abort) begin
      history[0] <= in_first ? '0 : history[1];
      history[1] <= in_first ? '0 : history[2];
      history[2] <= current;
    end

  // window of the symbol, held for an I cycle and a Q cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      view_valid <= 1'b0;
      view_odd <= 1'b0;
      view_abort <= 1'b0;
      view_last <= 1'b0;
    end else if (launch) begin
      view_valid <= 1'b1;
      view_odd <= 1'b0;
      view_abort <= abort_launch;
      view_last <= trigger & in_flush;
    end else begin
      view_valid <= view_valid & ~view_odd;
      view_odd <= 1'b1;
    end

  always_ff @(posedge clk)
    if (trigger) begin
      view_mu <= fraction;
      view[0] <= history[0];
      view[1] <= history[1];
      view[2] <= history[2];
      view[3] <= current;
    end

  // Farrow coefficients of the part in turn
  for (genvar m = 0; m < 4; m++) begin : g_part
    assign part[m] = view_odd ? view[m].q : view[m].i;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      farrow_valid <= 1'b0;
      farrow_odd <= 1'b0;
      farrow_abort <= 1'b0;
      farrow_last <= 1'b0;
    end else begin
      farrow_valid <= view_valid;
      farrow_odd <= view_odd;
      farrow_abort <= view_abort;
      farrow_last <= view_last;
    end

  always_ff @(posedge clk) begin
    farrow_mu <= view_mu;
    farrow <= coefficients(part[0], part[1], part[2], part[3]);
  end

  // t2 = ((a3 * mu) >> 15) + a2
  assign cubic_rows = multiply_rows(21'(farrow.a3), 18, farrow_mu, 21'(farrow.a2), 19, 15);

  carry_save_tree #(
    .ROWS(11),
    .WIDTH(37)
  ) u_tree_cubic (
    .rows(cubic_rows),
    .sum(cubic_reduced_sum),
    .carry(cubic_reduced_carry)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cubic_valid <= 1'b0;
      cubic_odd <= 1'b0;
      cubic_abort <= 1'b0;
      cubic_last <= 1'b0;
    end else begin
      cubic_valid <= farrow_valid;
      cubic_odd <= farrow_odd;
      cubic_abort <= farrow_abort;
      cubic_last <= farrow_last;
    end

  always_ff @(posedge clk) begin
    cubic_mu <= farrow_mu;
    cubic_sum <= cubic_reduced_sum;
    cubic_carry <= cubic_reduced_carry;
    cubic_a1 <= farrow.a1;
    cubic_v0 <= farrow.v0;
  end

  assign cubic_total = cubic_sum + cubic_carry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_odd <= 1'b0;
      t2_abort <= 1'b0;
      t2_last <= 1'b0;
    end else begin
      t2_valid <= cubic_valid;
      t2_odd <= cubic_odd;
      t2_abort <= cubic_abort;
      t2_last <= cubic_last;
    end

  always_ff @(posedge clk) begin
    t2_mu <= cubic_mu;
    t2 <= cubic_total[35:15];
    t2_a1 <= cubic_a1;
    t2_v0 <= cubic_v0;
  end

  // t1 = ((t2 * mu) >> 15) + a1
  assign square_rows = multiply_rows(t2, 20, t2_mu, 21'(t2_a1), 16, 15);

  carry_save_tree #(
    .ROWS(11),
    .WIDTH(37)
  ) u_tree_square (
    .rows(square_rows),
    .sum(square_reduced_sum),
    .carry(square_reduced_carry)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_odd <= 1'b0;
      square_abort <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= t2_valid;
      square_odd <= t2_odd;
      square_abort <= t2_abort;
      square_last <= t2_last;
    end

  always_ff @(posedge clk) begin
    square_mu <= t2_mu;
    square_sum <= square_reduced_sum;
    square_carry <= square_reduced_carry;
    square_v0 <= t2_v0;
  end

  assign square_total = square_sum + square_carry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_odd <= 1'b0;
      t1_abort <= 1'b0;
      t1_last <= 1'b0;
    end else begin
      t1_valid <= square_valid;
      t1_odd <= square_odd;
      t1_abort <= square_abort;
      t1_last <= square_last;
    end

  always_ff @(posedge clk) begin
    t1_mu <= square_mu;
    t1 <= square_total[35:15];
    t1_v0 <= square_v0;
  end

  // t0 = ((t1 * mu) >> 15) + 2 v0, and y = t0 >> 1
  assign linear_rows = multiply_rows(t1, 20, t1_mu, 21'(t1_v0), 15, 16);

  carry_save_tree #(
    .ROWS(11),
    .WIDTH(37)
  ) u_tree_linear (
    .rows(linear_rows),
    .sum(linear_reduced_sum),
    .carry(linear_reduced_carry)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      linear_valid <= 1'b0;
      linear_odd <= 1'b0;
      linear_abort <= 1'b0;
      linear_last <= 1'b0;
    end else begin
      linear_valid <= t1_valid;
      linear_odd <= t1_odd;
      linear_abort <= t1_abort;
      linear_last <= t1_last;
    end

  always_ff @(posedge clk) begin
    linear_sum <= linear_reduced_sum;
    linear_carry <= linear_reduced_carry;
  end

  assign linear_total = signed'(linear_sum + linear_carry);
  assign symbol_part = sat16(40'(linear_total >>> 16));

  // symbol out after its Q part
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= linear_valid & linear_odd;
      out_abort <= linear_abort;
      out_last <= linear_last;
    end

  always_ff @(posedge clk) begin
    if (linear_valid && !linear_odd)
      symbol_i <= symbol_part;
    out_symbol <= {symbol_part, symbol_i};
  end

  assign busy = abort_pending | view_valid | farrow_valid | cubic_valid | t2_valid | square_valid | t1_valid | linear_valid
              | out_valid;

  launch_spacing: assert property (@(posedge clk) disable iff (!rst_n) trigger |-> slot_free)
    else $error("symbol launched while the previous one is in its I cycle");
  abort_alone: assert property (@(posedge clk) disable iff (!rst_n) abort_pending |-> !trigger)
    else $error("symbol launched beside a waiting abort");

endmodule
