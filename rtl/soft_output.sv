module soft_output import brx_pkg::*; (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        start,
  input  logic        modulation,
  input  logic [7:0]  length_m1,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [7:0]  read_data,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [63:0] soft_data,
  output logic        soft_last,

  output logic        done
);

  typedef struct packed {
    logic       valid;
    logic [3:0] slot;
    logic       word_end;
    logic       burst_end;
  } read_tag_t;

  logic        active;
  logic [7:0]  index;
  logic [3:0]  slot;
  logic        word_end;
  logic        burst_end;
  logic        issue;
  logic        output_free;

  read_tag_t   request_tag;
  read_tag_t   return_tag [2];

  logic [63:0] assembly;
  logic [63:0] assembly_next;
  logic        assembly_full;
  logic        assembly_last;

  // eight pi/4-QPSK symbols or sixteen GMSK symbols a word
  assign slot = (modulation == MOD_GMSK) ? index[3:0] : {1'b0, index[2:0]};
  assign burst_end = (index == length_m1);
  assign word_end = burst_end | ((modulation == MOD_GMSK) ? (index[3:0] == 4'hf) : (index[2:0] == 3'h7));
  assign output_free = ~soft_valid | soft_ready;

  // a word is started only when the word before it is sure to leave the assembly register in time
  assign issue = active & ((slot != 4'd0) | output_free);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      index <= 8'd0;
      request_tag <= '0;
      return_tag[0] <= '0;
      return_tag[1] <= '0;
    end else begin
      request_tag <= '{valid: issue, slot: slot, word_end: word_end, burst_end: burst_end};
      return_tag[0] <= request_tag;
      return_tag[1] <= return_tag[0];
      if (start) begin
        active <= 1'b1;
        index <= 8'd0;
      end else if (issue) begin
        index <= index + 8'd1;
        if (burst_end)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue)
      read_address <= index;
  end

  // the request tag's valid bit is the read strobe
  assign read_enable = request_tag.valid;

  // packing, unused values of the last word stay 0
  always_comb begin
    assembly_next = assembly;
    if (return_tag[1].valid) begin
      if (return_tag[1].slot == 4'd0)
        assembly_next = '0;
      for (int n = 0; n < 16; n++)
        if (modulation == MOD_GMSK && return_tag[1].slot == 4'(n))
          assembly_next[4 * n +: 4] = read_data[3:0];
      for (int n = 0; n < 8; n++)
        if (modulation != MOD_GMSK && return_tag[1].slot[2:0] == 3'(n))
          assembly_next[8 * n +: 8] = read_data[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    assembly <= assembly_next;
    if ((return_tag[1].valid && return_tag[1].word_end) || assembly_full) begin
      if (output_free) begin
        soft_data <= assembly_next;
        soft_last <= return_tag[1].valid ? return_tag[1].burst_end : assembly_last;
      end
    end
    if (return_tag[1].valid && return_tag[1].word_end)
      assembly_last <= return_tag[1].burst_end;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_valid <= 1'b0;
      assembly_full <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= soft_valid & soft_ready & soft_last;
      if ((return_tag[1].valid && return_tag[1].word_end) || assembly_full) begin
        if (output_free) begin
          soft_valid <= 1'b1;
          assembly_full <= 1'b0;
        end else begin
          assembly_full <= 1'b1;
        end
      end else if (soft_ready) begin
        soft_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && return_tag[1].valid)
      assert (!assembly_full)
        else $error("soft value arrived while the assembly register held a whole word");
  end

endmodule
