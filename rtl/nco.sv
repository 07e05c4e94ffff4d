module nco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_abort,
  input  logic        in_first,
  input  logic        in_second,
  input  logic        in_last,
  input  logic [31:0] in_sample,

  input  logic [23:0] first_increment,
  input  logic [23:0] second_increment,
  input  logic [15:0] rate,

  output logic        out_valid,
  output logic        out_abort,
  output logic        out_first,
  output logic        out_second,
  output logic        out_flush,
  output logic [31:0] out_sample,
  output logic [9:0]  out_index,

  output logic        busy
);

  logic [1:0]  flush_count;
  logic        move;
  logic [23:0] phase;
  logic [23:0] increment;
  logic [23:0] rate_wide;

  // Two zero samples follow every complete burst, so that the interpolator can form the symbols
  // whose window reaches past the burst's end. The framer holds the next sample meanwhile.
  assign in_ready = (flush_count == 2'd0);
  assign move = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_first <= 1'b0;
      out_second <= 1'b0;
      out_flush <= 1'b0;
      flush_count <= 2'd0;
    end else begin
      out_valid <= move | ~in_ready;
      out_abort <= move & in_abort;
      out_first <= move & in_first;
      out_second <= move & in_second;
      out_flush <= ~in_ready;
      if (move && in_last)
        flush_count <= 2'd2;
      else if (!in_ready)
        flush_count <= flush_count - 2'd1;
    end

  // phase in units of 2^-24 cycle, the increment being the frequency plus the modulation step
  assign rate_wide = 24'(signed'(rate));

  always_ff @(posedge clk) begin
    out_sample <= move ? in_sample : 32'd0;
    if (move && !in_abort) begin
      if (in_first) begin
        phase <= 24'd0;
      end else if (in_second) begin
        phase <= first_increment;
        increment <= second_increment;
      end else begin
        phase <= phase + increment;
        increment <= increment + rate_wide;
      end
    end
  end

  assign out_index = phase[23:14];

  assign busy = out_valid | ~in_ready;

endmodule
