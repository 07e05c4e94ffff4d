module output_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       soft_valid,
  output logic [3:0]       soft_ready,
  input  logic [3:0][63:0] soft_data,
  input  logic [3:0][15:0] soft_tag,
  input  logic [3:0]       soft_last,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_soft,
  output logic [15:0]      out_tag,

  output logic             burst_done,
  output logic             busy
);

  logic [3:0]  grant;
  // Synthesis is told to keep this state binary. Its one-hot recoding renamed the bits, and the
  // formal comparison with the RTL then lost track of grant.
  (* fsm_encoding = "none" *)
  logic [1:0]  last_served;
  logic [7:0]  rotated_valid;
  logic [1:0]  offset;
  logic [1:0]  next_channel;
  logic [1:0]  granted_channel;

  logic        take;
  logic [63:0] take_data;
  logic [15:0] take_tag;
  logic        take_last;

  logic        skid_valid;
  logic [63:0] skid_soft;
  logic [15:0] skid_tag;
  logic        skid_last;
  logic        out_last;
  logic        stall;

  // round robin at burst boundaries, from the channel after the one served last
  assign rotated_valid = {soft_valid, soft_valid} >> (last_served + 2'd1);

  always_comb begin
    offset = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (rotated_valid[k])
        offset = 2'(k);
  end

  assign next_channel = last_served + 2'd1 + offset;

  always_comb begin
    granted_channel = 2'd0;
    for (int k = 0; k < 4; k++)
      if (grant[k])
        granted_channel = 2'(k);
  end

  assign soft_ready = grant & {4{~skid_valid}};
  assign take = |(soft_valid & soft_ready);
  assign take_data = soft_data[granted_channel];
  assign take_tag = soft_tag[granted_channel];
  assign take_last = soft_last[granted_channel];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      grant <= 4'b0000;
      last_served <= 2'd3;
    end else if (grant == 4'b0000) begin
      if (|soft_valid)
        grant <= 4'b0001 << next_channel;
    end else if (take && take_last) begin
      grant <= 4'b0000;
      last_served <= granted_channel;
    end

  // skid buffer and port register
  assign stall = out_valid & ~out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (stall) begin
      if (take)
        skid_valid <= 1'b1;
    end else begin
      out_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (stall && take) begin
      skid_soft <= take_data;
      skid_tag <= take_tag;
      skid_last <= take_last;
    end
    if (!stall) begin
      if (skid_valid) begin
        out_soft <= skid_soft;
        out_tag <= skid_tag;
        out_last <= skid_last;
      end else if (take) begin
        out_soft <= take_data;
        out_tag <= take_tag;
        out_last <= take_last;
      end
    end
  end

  // burst count strobe
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      burst_done <= 1'b0;
    else
      burst_done <= out_valid & out_ready & out_last;

  assign busy = (|grant) | skid_valid | out_valid;

endmodule
