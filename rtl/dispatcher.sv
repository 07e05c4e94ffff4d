module dispatcher import brx_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              fifo_valid,
  output logic              fifo_read,
  input  logic [47:0]       fifo_data,
  input  logic              fifo_empty,

  input  logic              enable,
  input  logic [31:0][24:0] formats,
  input  logic [7:0][31:0]  train_cores,

  output logic              record_request,
  output logic [10:0]       record_user,
  input  logic              record_valid,
  input  logic [63:0]       record_data,

  input  logic [3:0]        channel_free,
  output logic [3:0]        burst_valid,
  input  logic [3:0]        burst_ready,
  output logic [31:0]       burst_data,
  output logic              burst_header,
  output logic              burst_abort,

  output logic              abort_strobe,
  output logic              burst_open,
  output logic              busy
);

  localparam int QUEUE_DEPTH = 10;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_SYMBOLS,
    SEND_FINAL
  } send_state_t;

  typedef struct packed {
    logic        last;
    logic        abort;
    logic [31:0] symbol;
  } entry_t;

  logic                     framed_valid;
  logic                     framed_ready;
  logic                     framed_abort;
  logic                     framed_first;
  logic                     framed_second;
  logic                     framed_last;
  logic [31:0]              framed_sample;
  logic                     modulation;
  logic [7:0]               length_m1;
  logic [7:0]               train_position;
  logic [2:0]               train_select;
  logic [15:0]              delay;
  logic [23:0]              first_increment;
  logic [23:0]              second_increment;
  logic [15:0]              rate;
  logic                     delay_taken;
  logic                     start_valid;
  logic [15:0]              start_tag;
  logic [3:0]               start_channel;
  logic                     start_taken;
  logic                     framer_busy;

  logic                     phased_valid;
  logic                     phased_abort;
  logic                     phased_first;
  logic                     phased_second;
  logic                     phased_flush;
  logic [31:0]              phased_sample;
  logic [9:0]               phased_index;
  logic                     nco_busy;

  logic                     derotated_valid;
  logic                     derotated_abort;
  logic                     derotated_first;
  logic                     derotated_second;
  logic                     derotated_flush;
  logic [31:0]              derotated_sample;
  logic                     derotator_busy;

  logic                     symbol_valid;
  logic                     symbol_abort;
  logic                     symbol_last;
  logic [31:0]              symbol;
  logic                     interpolator_busy;

  entry_t                   queue [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   queue_count;
  entry_t                   head;
  logic                     queue_pop;

  send_state_t              send_state;
  logic [1:0]               header_word;
  logic [3:0]               channel;
  logic [31:0]              header;
  logic                     taken;
  logic                     offer_free;
  logic                     load_header;
  logic                     load_entry;
  logic [3:0]               channel_active;
  logic [7:0]               sent_length_m1;
  logic [8:0]               symbols_sent;

  burst_framer #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .enable(enable),
    .fifo_valid(fifo_valid),
    .fifo_read(fifo_read),
    .fifo_data(fifo_data),
    .fifo_empty(fifo_empty),
    .formats(formats),
    .record_request(record_request),
    .record_user(record_user),
    .record_valid(record_valid),
    .record_data(record_data),
    .channel_free(channel_free),
    .channel_active(channel_active),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .start_channel(start_channel),
    .length_m1(length_m1),
    .train_position(train_position),
    .train_select(train_select),
    .modulation(modulation),
    .start_taken(start_taken),
    .entry_sent(queue_pop),
    .out_valid(framed_valid),
    .out_ready(framed_ready),
    .out_abort(framed_abort),
    .out_first(framed_first),
    .out_second(framed_second),
    .out_last(framed_last),
    .out_sample(framed_sample),
    .delay(delay),
    .first_increment(first_increment),
    .second_increment(second_increment),
    .rate(rate),
    .delay_taken(delay_taken),
    .burst_open(burst_open),
    .abort_strobe(abort_strobe),
    .busy(framer_busy)
  );

  nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(framed_valid),
    .in_ready(framed_ready),
    .in_abort(framed_abort),
    .in_first(framed_first),
    .in_second(framed_second),
    .in_last(framed_last),
    .in_sample(framed_sample),
    .first_increment(first_increment),
    .second_increment(second_increment),
    .rate(rate),
    .out_valid(phased_valid),
    .out_abort(phased_abort),
    .out_first(phased_first),
    .out_second(phased_second),
    .out_flush(phased_flush),
    .out_sample(phased_sample),
    .out_index(phased_index),
    .busy(nco_busy)
  );

  derotator u_derotator (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(phased_valid),
    .in_abort(phased_abort),
    .in_first(phased_first),
    .in_second(phased_second),
    .in_flush(phased_flush),
    .in_sample(phased_sample),
    .in_index(phased_index),
    .out_valid(derotated_valid),
    .out_abort(derotated_abort),
    .out_first(derotated_first),
    .out_second(derotated_second),
    .out_flush(derotated_flush),
    .out_sample(derotated_sample),
    .busy(derotator_busy)
  );

  interpolator u_interpolator (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(derotated_valid),
    .in_abort(derotated_abort),
    .in_first(derotated_first),
    .in_second(derotated_second),
    .in_flush(derotated_flush),
    .in_sample(derotated_sample),
    .delay(delay),
    .delay_taken(delay_taken),
    .out_valid(symbol_valid),
    .out_abort(symbol_abort),
    .out_last(symbol_last),
    .out_symbol(symbol),
    .busy(interpolator_busy)
  );

  // symbol queue
  always_ff @(posedge clk)
    if (symbol_valid)
      queue[write_pointer] <= '{last: symbol_last, abort: symbol_abort, symbol: symbol};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (symbol_valid)
        write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (queue_pop)
        read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      queue_count <= queue_count + (POINTER_WIDTH+1)'(symbol_valid) - (POINTER_WIDTH+1)'(queue_pop);
    end

  assign head = queue[read_pointer];

  // header words, the training core read from the quasi-static configuration
  always_comb
    case (header_word)
      2'd0: header = {7'd0, modulation, length_m1, start_tag};
      2'd1: header = {24'd0, train_position};
      default: header = train_cores[train_select];
    endcase

  // transfer to the channel
  assign taken = |(burst_valid & burst_ready);
  assign offer_free = (burst_valid == 4'd0) | taken;
  assign load_header = offer_free & (((send_state == SEND_IDLE) & start_valid) | (send_state == SEND_HEADER));
  assign load_entry = offer_free & (send_state == SEND_SYMBOLS) & (queue_count != '0);
  assign queue_pop = load_entry;
  assign start_taken = load_header & (header_word == 2'd2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      header_word <= 2'd0;
      channel <= 4'd0;
      burst_valid <= 4'd0;
      burst_header <= 1'b0;
      burst_abort <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE:
          if (load_header) begin
            send_state <= SEND_HEADER;
            header_word <= 2'd1;
            channel <= start_channel;
          end
        SEND_HEADER:
          if (load_header) begin
            header_word <= header_word + 2'd1;
            if (header_word == 2'd2)
              send_state <= SEND_SYMBOLS;
          end
        SEND_SYMBOLS:
          if (load_entry && (head.last || head.abort))
            send_state <= SEND_FINAL;
        default:
          if (taken) begin
            send_state <= SEND_IDLE;
            header_word <= 2'd0;
          end
      endcase

      if (load_header) begin
        burst_valid <= (send_state == SEND_IDLE) ? start_channel : channel;
        burst_header <= 1'b1;
        burst_abort <= 1'b0;
      end else if (load_entry) begin
        burst_valid <= channel;
        burst_header <= 1'b0;
        burst_abort <= head.abort;
      end else if (taken) begin
        burst_valid <= 4'd0;
      end
    end

  always_ff @(posedge clk)
    if (load_header)
      burst_data <= header;
    else if (load_entry)
      burst_data <= head.symbol;

  // The channel's status_free reflects a transfer from the cycle after it, so a channel stays
  // reserved until its final transfer has been taken.
  assign channel_active = (send_state == SEND_IDLE) ? 4'd0 : channel;

  assign busy = framer_busy | nco_busy | derotator_busy | interpolator_busy | (queue_count != '0)
              | (send_state != SEND_IDLE) | (burst_valid != 4'd0);

  // checking only: symbols sent for the burst on the bus
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sent_length_m1 <= 8'd0;
      symbols_sent <= 9'd0;
    end else if (load_header) begin
      sent_length_m1 <= length_m1;
      symbols_sent <= 9'd0;
    end else if (load_entry && !head.abort) begin
      symbols_sent <= symbols_sent + 9'd1;
    end

  burst_length: assert property (@(posedge clk) disable iff (!rst_n)
                                 load_entry && head.last |-> !head.abort && symbols_sent == 9'(sent_length_m1))
    else $error("burst sent with a length other than its format's");
  abort_inside: assert property (@(posedge clk) disable iff (!rst_n)
                                 load_entry && head.abort |-> symbols_sent <= 9'(sent_length_m1))
    else $error("abort after the last symbol of a burst");
  symbols_in_burst: assert property (@(posedge clk) disable iff (!rst_n)
                                     load_entry && !head.abort |-> symbols_sent <= 9'(sent_length_m1))
    else $error("symbol beyond the burst's length");
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                symbol_valid |-> 32'(queue_count) < QUEUE_DEPTH || queue_pop)
    else $error("symbol queue overflow");
  one_channel: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(burst_valid))
    else $error("transfer offered to more than one channel");

endmodule
