module ingress (
  input  logic        clk_chn,
  input  logic        chn_rst_n,
  input  logic        chn_hold,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_tag,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_clear,
  output logic        fifo_valid,
  input  logic        fifo_read,
  output logic [47:0] fifo_data,
  output logic        fifo_empty_core,

  input  logic        scan_en
);

  localparam int DEPTH = 16;

  logic [47:0] sample;
  logic        sample_valid;
  logic [4:0]  write_count;
  logic [4:0]  write_count_next;
  logic [3:0]  write_gray;
  logic [4:0]  write_gray_word;
  logic [4:0]  read_gray_chn;
  logic [4:0]  used;
  logic        room_for_one;
  logic        room_for_two;
  logic [15:0] word_enable;
  logic [15:0] word_clock;
  logic [DEPTH-1:0][47:0] word;

  logic [4:0]  write_gray_sync;
  logic [4:0]  write_gray_late;
  logic [4:0]  write_gray_core;
  logic [4:0]  read_count;
  logic [4:0]  read_count_next;
  logic [3:0]  read_gray;
  logic [4:0]  read_gray_word;
  logic [3:0]  settle;
  logic        adopt;

  function automatic logic [4:0] to_gray(input logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      count[i] = count[i+1] ^ gray[i];
    return count;
  endfunction

  // port register
  always_ff @(posedge clk_chn)
    sample <= {in_tag, in_q, in_i};

  always_ff @(posedge clk_chn or negedge chn_rst_n)
    if (!chn_rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= in_valid & in_ready;

  // one clock gate a word
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    assign word_enable[k] = sample_valid & (write_count[3:0] == 4'(k));

    clock_gate u_gate (
      .clk(clk_chn),
      .enable(word_enable[k]),
      .test_enable(scan_en),
      .gated_clk(word_clock[k])
    );

    always_ff @(posedge word_clock[k])
      word[k] <= sample;
  end

  // write pointer, published in Gray code once the word is written
  assign write_count_next = write_count + 5'(sample_valid);

  // The top bit of a Gray pointer equals that of its count, so it is taken from the count rather
  // than kept in a second register that synthesis would merge away.
  always_ff @(posedge clk_chn or negedge chn_rst_n)
    if (!chn_rst_n) begin
      write_count <= 5'd0;
      write_gray <= 4'd0;
    end else begin
      write_count <= write_count_next;
      write_gray <= 4'(to_gray(write_count_next));
    end

  assign write_gray_word = {write_count[4], write_gray};

  for (genvar b = 0; b < 5; b++) begin : g_read_sync
    sync_bit u_sync (
      .clk(clk_chn),
      .rst_n(chn_rst_n),
      .d(read_gray_word[b]),
      .q(read_gray_chn[b])
    );
  end

  // The port register counts as used, and the accept decision is registered, so in_ready allows
  // for a sample taken on the edge where it is computed.
  assign used = write_count_next - from_gray(read_gray_chn);
  assign room_for_one = (used <= 5'd15);
  assign room_for_two = (used <= 5'd14);

  always_ff @(posedge clk_chn or negedge chn_rst_n)
    if (!chn_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= ~chn_hold & ((in_valid & in_ready) ? room_for_two : room_for_one);

  // The write pointer crosses in four stages and core_clear in two, both from the same clk_chn
  // reset. When the write side resets alone, core_clear therefore reaches the read side at least
  // one clk_core cycle before the pointer's jump to zero (or a mix of old and new bits), and the
  // read side never reads on a corrupted pointer. The read side then restarts at zero with the
  // write side.
  for (genvar b = 0; b < 5; b++) begin : g_write_sync
    sync_bit u_sync (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .d(write_gray_word[b]),
      .q(write_gray_sync[b])
    );
  end

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      write_gray_late <= 5'd0;
      write_gray_core <= 5'd0;
    end else begin
      write_gray_late <= write_gray_sync;
      write_gray_core <= write_gray_late;
    end

  // A core reset leaves the write side running with its words. For sixteen cycles after it the
  // read pointer follows the write pointer, which empties the FIFO. No sample is written then,
  // because chn_hold is high until the user records have been cleared.
  assign read_count_next = read_count + 5'd1;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      read_count <= 5'd0;
      read_gray <= 4'd0;
      settle <= 4'hf;
      adopt <= 1'b1;
    end else if (core_clear) begin
      read_count <= 5'd0;
      read_gray <= 4'd0;
      settle <= 4'hf;
      adopt <= 1'b0;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
      if (adopt) begin
        read_count <= from_gray(write_gray_core);
        read_gray <= write_gray_core[3:0];
      end
    end else if (fifo_read) begin
      read_count <= read_count_next;
      read_gray <= 4'(to_gray(read_count_next));
    end

  assign read_gray_word = {read_count[4], read_gray};

  assign fifo_valid = (write_gray_core != read_gray_word) & (settle == 4'd0) & ~core_clear;
  assign fifo_data = word[read_count[3:0]];
  assign fifo_empty_core = ~fifo_valid;

  read_needs_data: assert property (@(posedge clk_core) disable iff (!core_rst_n) fifo_read |-> fifo_valid)
    else $error("FIFO read while empty");

endmodule
