module derotator import brx_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_abort,
  input  logic        in_first,
  input  logic        in_second,
  input  logic        in_flush,
  input  logic [31:0] in_sample,
  input  logic [9:0]  in_index,

  output logic        out_valid,
  output logic        out_abort,
  output logic        out_first,
  output logic        out_second,
  output logic        out_flush,
  output logic [31:0] out_sample,

  output logic        busy
);

  logic [15:0]             table_cos;
  logic                    table_cos_negative;
  logic [15:0]             table_sin;
  logic                    table_sin_negative;

  logic                    lookup_valid;
  logic                    lookup_abort;
  logic                    lookup_first;
  logic                    lookup_second;
  logic                    lookup_flush;
  cplx16_t                 lookup_sample;
  logic [15:0]             cosine;
  logic                    cosine_negative;
  logic [15:0]             sine;
  logic                    sine_negative;

  logic [20:0][31:0]       rows_i;
  logic [20:0][31:0]       rows_q;
  logic [31:0]             reduced_sum_i;
  logic [31:0]             reduced_carry_i;
  logic [31:0]             reduced_sum_q;
  logic [31:0]             reduced_carry_q;

  logic                    product_valid;
  logic                    product_abort;
  logic                    product_first;
  logic                    product_second;
  logic                    product_flush;
  logic [31:0]             sum_i;
  logic [31:0]             carry_i;
  logic [31:0]             sum_q;
  logic [31:0]             carry_q;
  logic signed [31:0]      total_i;
  logic signed [31:0]      total_q;

  // Radix-4 Booth rows of a 16 by 16 signed product: eight rows of the value times -2 to 2, each
  // with its sign bit inverted instead of extended, and a ninth row with the ones that complete
  // the negated rows. The inverted sign bits offset each product by 0x5555_0000.
  function automatic logic [8:0][31:0] product_rows(input logic [15:0] value, input logic [15:0] factor);
    logic [8:0][31:0] rows;
    logic [16:0]      wide;
    logic [16:0]      padded;
    logic [2:0]       digit;
    logic [16:0]      partial;
    wide = {value[15], value};
    padded = {factor, 1'b0};
    rows[8] = 32'd0;
    for (int k = 0; k < 8; k++) begin
      digit = padded[2*k +: 3];
      partial = ((wide & {17{digit[1] ^ digit[0]}}) | ({wide[15:0], 1'b0} & {17{(digit == 3'b100) | (digit == 3'b011)}}))
              ^ {17{digit[2]}};
      partial[16] = ~partial[16];
      rows[k] = 32'(partial) << (2 * k);
      rows[8][2*k] = digit[2];
    end
    return rows;
  endfunction

  // The table gives a negative factor as its ones' complement, so the value is added once more,
  // with its sign bit inverted for an offset of 2^15. The offsets of a tree add up to
  // 0xaaab_0000, which the constant row cancels.
  function automatic logic [31:0] correction_row(input logic [15:0] value, input logic negative);
    logic [15:0] partial;
    partial = value & {16{negative}};
    partial[15] = ~partial[15];
    return 32'(partial);
  endfunction

  // table lookup
  sincos_table u_table (
    .index(in_index),
    .cos_value(table_cos),
    .cos_negative(table_cos_negative),
    .sin_value(table_sin),
    .sin_negative(table_sin_negative)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_abort <= 1'b0;
      lookup_first <= 1'b0;
      lookup_second <= 1'b0;
      lookup_flush <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      lookup_abort <= in_abort;
      lookup_first <= in_first;
      lookup_second <= in_second;
      lookup_flush <= in_flush;
    end

  always_ff @(posedge clk) begin
    lookup_sample <= in_sample;
    cosine <= table_cos;
    cosine_negative <= table_cos_negative;
    sine <= table_sin;
    sine_negative <= table_sin_negative;
  end

  // products in carry-save form, minus sine being the complement of sine with the other sign
  assign rows_i = {32'h5555_0000,
                   correction_row(lookup_sample.i, cosine_negative), product_rows(lookup_sample.i, cosine),
                   correction_row(lookup_sample.q, sine_negative), product_rows(lookup_sample.q, sine)};
  assign rows_q = {32'h5555_0000,
                   correction_row(lookup_sample.q, cosine_negative), product_rows(lookup_sample.q, cosine),
                   correction_row(lookup_sample.i, ~sine_negative), product_rows(lookup_sample.i, ~sine)};

  carry_save_tree #(
    .ROWS(21),
    .WIDTH(32)
  ) u_tree_i (
    .rows(rows_i),
    .sum(reduced_sum_i),
    .carry(reduced_carry_i)
  );

  carry_save_tree #(
    .ROWS(21),
    .WIDTH(32)
  ) u_tree_q (
    .rows(rows_q),
    .sum(reduced_sum_q),
    .carry(reduced_carry_q)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_abort <= 1'b0;
      product_first <= 1'b0;
      product_second <= 1'b0;
      product_flush <= 1'b0;
    end else begin
      product_valid <= lookup_valid;
      product_abort <= lookup_abort;
      product_first <= lookup_first;
      product_second <= lookup_second;
      product_flush <= lookup_flush;
    end

  always_ff @(posedge clk) begin
    sum_i <= reduced_sum_i;
    carry_i <= reduced_carry_i;
    sum_q <= reduced_sum_q;
    carry_q <= reduced_carry_q;
  end

  // final add, scale and limit
  assign total_i = signed'(sum_i + carry_i);
  assign total_q = signed'(sum_q + carry_q);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_first <= 1'b0;
      out_second <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_abort <= product_abort;
      out_first <= product_first;
      out_second <= product_second;
      out_flush <= product_flush;
    end

  always_ff @(posedge clk) begin
    out_sample[15:0] <= sat16(40'(total_i >>> 15));
    out_sample[31:16] <= sat16(40'(total_q >>> 15));
  end

  assign busy = lookup_valid | product_valid | out_valid;

endmodule
