module tracking (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [15:0]      gain_delay,
  input  logic [15:0]      gain_doppler,
  input  logic [15:0]      gain_rate,
  input  logic [15:0]      gain_power,

  input  logic [3:0]       meas_valid,
  output logic [3:0]       meas_ready,
  input  logic [3:0][15:0] meas_tag,
  input  logic [3:0][15:0] meas_timing,
  input  logic [3:0][15:0] meas_freq,
  input  logic [3:0][15:0] meas_power,

  output logic             read_request,
  output logic             write_request,
  output logic [10:0]      user,
  output logic [63:0]      write_data,
  input  logic             read_valid,
  input  logic             write_done,
  input  logic [63:0]      read_data,

  output logic             busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_FILTER,
    STATE_WRITE
  } state_t;

  localparam logic [1:0] FIELD_DELAY = 2'd0;
  localparam logic [1:0] FIELD_DOPPLER = 2'd1;
  localparam logic [1:0] FIELD_RATE = 2'd2;
  localparam logic [1:0] FIELD_POWER = 2'd3;

  state_t             state;
  logic [3:0]         slot_full;
  logic [3:0][10:0]   slot_user;
  logic [3:0][15:0]   slot_timing;
  logic [3:0][15:0]   slot_freq;
  logic [3:0][15:0]   slot_power;
  logic [1:0]         next_slot;
  logic [15:0]        work_timing;
  logic [15:0]        work_freq;
  logic [15:0]        work_power;
  logic [3:0][15:0]   record;

  logic [1:0]         update_phase;
  logic               update_enable;

  logic [2:0]         loop_step;
  logic [1:0]         loop_field;
  logic signed [15:0] loop_gain;
  logic signed [16:0] loop_value;
  logic signed [16:0] loop_base;
  logic [3:0][15:0]   loop_result;

  logic signed [32:0] product;
  logic signed [20:0] correction;
  logic signed [21:0] sum;
  logic [15:0]        updated;

  // measurement slots, one per channel
  assign meas_ready = ~slot_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_full <= 4'b0000;
    else
      for (int k = 0; k < 4; k++)
        if (meas_valid[k] & ~slot_full[k])
          slot_full[k] <= 1'b1;
        else if (state == STATE_IDLE && next_slot == 2'(k))
          slot_full[k] <= 1'b0;

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++)
      if (meas_valid[k] & ~slot_full[k]) begin
        slot_user[k] <= 11'(meas_tag[k] >> 5);
        slot_timing[k] <= meas_timing[k];
        slot_freq[k] <= meas_freq[k];
        slot_power[k] <= meas_power[k];
      end

  always_comb begin
    next_slot = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (slot_full[k])
        next_slot = 2'(k);
  end

  // one-in-four update enable
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_phase <= 2'd0;
      update_enable <= 1'b0;
    end else begin
      update_phase <= update_phase + 2'd1;
      update_enable <= (update_phase == 2'd2);
    end

  // read-modify-write sequence
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= STATE_IDLE;
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else
      case (state)
        STATE_IDLE:
          if (|slot_full) begin
            read_request <= 1'b1;
            state <= STATE_READ;
          end
        STATE_READ:
          if (read_valid) begin
            read_request <= 1'b0;
            state <= STATE_FILTER;
          end
        STATE_FILTER:
          if (update_enable && loop_step == 3'd4) begin
            write_request <= 1'b1;
            state <= STATE_WRITE;
          end
        default:
          if (write_done) begin
            write_request <= 1'b0;
            state <= STATE_IDLE;
          end
      endcase

  always_ff @(posedge clk)
    if (state == STATE_IDLE && |slot_full) begin
      user <= slot_user[next_slot];
      work_timing <= slot_timing[next_slot];
      work_freq <= slot_freq[next_slot];
      work_power <= slot_power[next_slot];
    end

  always_ff @(posedge clk)
    if (read_valid)
      record <= read_data;

  assign write_data = loop_result;
  assign busy = (state != STATE_IDLE) | (|slot_full);

  // loop filters on the shared multiplier
  assign product = loop_gain * loop_value;
  assign correction = 21'(product >>> 12);
  assign sum = 22'(loop_base) + 22'(correction);

  always_comb
    if (loop_field == FIELD_DELAY || loop_field == FIELD_POWER) begin
      if (sum < 0)
        updated = 16'd0;
      else if (sum > 22'sd65535)
        updated = 16'hffff;
      else
        updated = sum[15:0];
    end else begin
      if (sum < -22'sd32768)
        updated = 16'h8000;
      else if (sum > 22'sd32767)
        updated = 16'h7fff;
      else
        updated = sum[15:0];
    end

  // the loop registers load only on update_enable, so the multiplier and the clamp between them are
  // constrained as a multicycle path (setup 4, hold 3).
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      loop_step <= 3'd0;
    else if (update_enable && state == STATE_FILTER)
      loop_step <= (loop_step == 3'd4) ? 3'd0 : loop_step + 3'd1;

  always_ff @(posedge clk)
    if (update_enable && state == STATE_FILTER) begin
      if (loop_step != 3'd0)
        loop_result[loop_field] <= updated;
      if (loop_step != 3'd4) begin
        loop_field <= loop_step[1:0];
        case (loop_step[1:0])
          FIELD_DELAY: begin
            loop_gain <= gain_delay;
            loop_value <= 17'(signed'(work_timing));
            loop_base <= 17'({1'b0, record[FIELD_DELAY]});
          end
          FIELD_DOPPLER: begin
            loop_gain <= gain_doppler;
            loop_value <= 17'(signed'(work_freq));
            loop_base <= 17'(signed'(record[FIELD_DOPPLER]));
          end
          FIELD_RATE: begin
            loop_gain <= gain_rate;
            loop_value <= 17'(signed'(work_freq));
            loop_base <= 17'(signed'(record[FIELD_RATE]));
          end
          default: begin
            loop_gain <= gain_power;
            loop_value <= 17'({1'b0, work_power}) - 17'({1'b0, record[FIELD_POWER]});
            loop_base <= 17'({1'b0, record[FIELD_POWER]});
          end
        endcase
      end
    end

  // multicycle checks
  update_enable_phase : assert property (@(posedge clk) disable iff (!rst_n)
    update_enable == (update_phase == 2'd3));

  update_phase_step : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || update_phase == 2'($past(update_phase) + 2'd1));

  loop_registers_stable : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || $past(update_enable)
    || {loop_step, loop_field, loop_gain, loop_value, loop_base, loop_result}
       === $past({loop_step, loop_field, loop_gain, loop_value, loop_base, loop_result}));

endmodule
