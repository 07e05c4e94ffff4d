module burst_framer import brx_pkg::*; #(
  parameter int QUEUE_DEPTH = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              enable,

  input  logic              fifo_valid,
  output logic              fifo_read,
  input  logic [47:0]       fifo_data,
  input  logic              fifo_empty,

  input  logic [31:0][24:0] formats,

  output logic              record_request,
  output logic [10:0]       record_user,
  input  logic              record_valid,
  input  logic [63:0]       record_data,

  input  logic [3:0]        channel_free,
  input  logic [3:0]        channel_active,
  output logic              start_valid,
  output logic [15:0]       start_tag,
  output logic [3:0]        start_channel,
  output logic [7:0]        length_m1,
  output logic [7:0]        train_position,
  output logic [2:0]        train_select,
  output logic              modulation,
  input  logic              start_taken,
  input  logic              entry_sent,

  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_abort,
  output logic              out_first,
  output logic              out_second,
  output logic              out_last,
  output logic [31:0]       out_sample,

  output logic [15:0]       delay,
  output logic [23:0]       first_increment,
  output logic [23:0]       second_increment,
  output logic [15:0]       rate,
  input  logic              delay_taken,

  output logic              burst_open,
  output logic              abort_strobe,
  output logic              busy
);

  localparam int RESERVE_WIDTH = $clog2(QUEUE_DEPTH + 3);
  localparam logic [12:0] IDLE_LIMIT = 13'd8191;
  localparam logic [12:0] DISABLE_LIMIT = 13'd15;

  logic                     head_valid;
  logic [15:0]              head_tag;
  logic [31:0]              head_sample;
  logic                     head_match;
  logic [23:0]              record_increment;
  logic [23:0]              record_rate;
  logic [15:8]              rate_high;
  logic                     head_moves;
  logic                     nothing_waiting;
  logic [15:0]              burst_tag;
  logic [8:0]               sample_count;
  logic                     is_second;
  logic                     is_last;
  logic                     makes_symbol;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] sample_entries;
  logic [RESERVE_WIDTH-1:0] reserve;
  logic                     parameters_valid;
  logic                     discard;
  logic                     clear_pending;
  logic [12:0]              idle_count;
  logic                     idle_timeout;
  logic                     disable_timeout;
  logic                     abort_cause;
  logic [3:0]               channel_open;
  logic [3:0]               channel_choice;
  logic                     emit_abort;
  logic                     take_sample;
  logic                     start;

  // The head sample is registered before the framing decision, so that the tag compare does not
  // follow the FIFO's read multiplexer in the same cycle. The head belongs to the FIFO, and a
  // clear empties it with the rest.
  assign fifo_read = fifo_valid & (~head_valid | head_moves);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      head_valid <= 1'b0;
    else if (clear)
      head_valid <= 1'b0;
    else if (fifo_read)
      head_valid <= 1'b1;
    else if (head_moves)
      head_valid <= 1'b0;

  // The tag compare is made as the head is loaded, against the burst that the head will meet.
  always_ff @(posedge clk)
    if (fifo_read) begin
      head_tag <= fifo_data[47:32];
      head_sample <= fifo_data[31:0];
      head_match <= (fifo_data[47:32] == (start ? head_tag : burst_tag));
    end

  assign nothing_waiting = fifo_empty & ~head_valid;

  // next sample of the open burst
  assign is_second = (sample_count == 9'd1);
  assign is_last = (sample_count == {length_m1, 1'b1});
  assign makes_symbol = (sample_count[8:1] != 8'd0) & (sample_count[0] == delay[15]);
  assign sample_entries = RESERVE_WIDTH'(makes_symbol) + RESERVE_WIDTH'(is_last);

  // The symbol queue keeps room for every symbol or abort that the samples in flight can still
  // produce, so that the datapath behind the framer never stalls.
  function automatic logic room(input logic [RESERVE_WIDTH-1:0] count, input logic [RESERVE_WIDTH-1:0] extra);
    return (RESERVE_WIDTH+1)'(count) + (RESERVE_WIDTH+1)'(extra) <= (RESERVE_WIDTH+1)'(QUEUE_DEPTH);
  endfunction

  // lowest-numbered free channel that is not being loaded
  assign channel_open = channel_free & ~channel_active;
  assign channel_choice = channel_open & (~channel_open + 4'd1);

  // Aborts. With enable low the open burst is cut after sixteen empty cycles rather than one, so
  // that samples taken just before in_ready fell still reach it.
  assign idle_timeout = (idle_count == IDLE_LIMIT);
  assign disable_timeout = ~enable & (idle_count >= DISABLE_LIMIT);
  assign abort_cause = burst_open & (clear | clear_pending | (head_valid & ~head_match)
                                     | (nothing_waiting & (idle_timeout | disable_timeout)));

  // sample 1 waits for the record, which the NCO needs from then on
  assign emit_abort = out_ready & abort_cause & room(reserved, RESERVE_WIDTH'(1));
  assign take_sample = out_ready & burst_open & ~abort_cause & head_valid & (~is_second | parameters_valid)
                     & room(reserved, sample_entries);
  assign start = out_ready & ~burst_open & head_valid & ~clear & ~record_request & ~parameters_valid & ~discard
               & ~start_valid & (channel_open != 4'd0);
  assign head_moves = take_sample | start;

  always_comb
    if (emit_abort)
      reserve = RESERVE_WIDTH'(1);
    else if (take_sample)
      reserve = sample_entries;
    else
      reserve = '0;

  // sample and abort stream to the NCO
  assign out_valid = head_moves | emit_abort;
  assign out_abort = emit_abort;
  assign out_first = start;
  assign out_second = take_sample & is_second;
  assign out_last = take_sample & is_last;
  assign out_sample = head_sample;

  // framing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_tag <= 16'd0;
      sample_count <= 9'd0;
      clear_pending <= 1'b0;
      idle_count <= 13'd0;
      abort_strobe <= 1'b0;
      reserved <= '0;
    end else begin
      if (start) begin
        burst_open <= 1'b1;
        burst_tag <= head_tag;
        sample_count <= 9'd1;
      end else if (take_sample) begin
        sample_count <= sample_count + 9'd1;
        if (is_last)
          burst_open <= 1'b0;
      end else if (emit_abort) begin
        burst_open <= 1'b0;
      end

      if (emit_abort)
        clear_pending <= 1'b0;
      else if (clear && burst_open)
        clear_pending <= 1'b1;

      if (!burst_open || !nothing_waiting)
        idle_count <= 13'd0;
      else if (!idle_timeout)
        idle_count <= idle_count + 13'd1;

      abort_strobe <= emit_abort;
      reserved <= reserved + reserve - RESERVE_WIDTH'(entry_sent);
    end

  // format of the burst, kept until its header has been sent
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_tag <= 16'd0;
      start_channel <= 4'd0;
      length_m1 <= 8'd0;
      train_position <= 8'd0;
      train_select <= 3'd0;
      modulation <= 1'b0;
    end else if (start) begin
      start_valid <= 1'b1;
      start_tag <= head_tag;
      start_channel <= channel_choice;
      length_m1 <= formats[head_tag[4:0]][7:0];
      train_position <= formats[head_tag[4:0]][15:8];
      train_select <= formats[head_tag[4:0]][18:16];
      modulation <= formats[head_tag[4:0]][24];
    end else if (start_taken) begin
      start_valid <= 1'b0;
    end

  // the user is the start tag's carrier, which holds from the start until the next one
  assign record_user = start_tag[15:5];

  // user record, held from its arrival until sample 1 has passed the interpolator's window
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_request <= 1'b0;
      parameters_valid <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (start)
        record_request <= 1'b1;
      else if (record_valid)
        record_request <= 1'b0;

      // A burst aborted before its sample 1 never uses the record that it asked for, so that
      // record is dropped when it arrives.
      if (record_valid && !discard)
        parameters_valid <= 1'b1;
      else if (delay_taken || discard)
        parameters_valid <= 1'b0;

      if (emit_abort && is_second)
        discard <= 1'b1;
      else if (record_valid || parameters_valid)
        discard <= 1'b0;
    end

  // NCO increments of samples 1 and 2, formed as the record arrives
  assign record_increment = {record_data[31:16], 8'd0} + (modulation ? MOD_STEP_GMSK : MOD_STEP_PI4QPSK);
  assign record_rate = 24'(signed'(record_data[47:32]));

  always_ff @(posedge clk)
    if (record_valid && !discard) begin
      delay <= record_data[15:0];
      rate_high <= record_data[47:40];
      first_increment <= record_increment;
      second_increment <= record_increment + record_rate;
    end

  // The low byte of the record increment is zero, so the rate's low byte is already held in the
  // second increment. It is read from there to avoid a duplicate register.
  assign rate = {rate_high, second_increment[7:0]};

  assign busy = head_valid | burst_open | record_request | parameters_valid | discard | start_valid | abort_strobe;

  pop_needs_data: assert property (@(posedge clk) disable iff (!rst_n) fifo_read |-> fifo_valid)
    else $error("FIFO read while empty");
  count_within_burst: assert property (@(posedge clk) disable iff (!rst_n)
                                       burst_open |-> sample_count <= {length_m1, 1'b1})
    else $error("burst longer than its format");
  queue_reserve: assert property (@(posedge clk) disable iff (!rst_n) 32'(reserved) <= QUEUE_DEPTH)
    else $error("symbol queue over-reserved");
  record_answers_request: assert property (@(posedge clk) disable iff (!rst_n) record_valid |-> record_request)
    else $error("record returned without a request");

endmodule
