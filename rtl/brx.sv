module brx (
  input  logic        clk_core,
  input  logic        clk_chn,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_chn_n,
  input  logic        rst_cfg_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_soft,
  output logic [15:0] out_tag,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic                 core_clock;
  logic                 chn_clock;
  logic                 cfg_clock;
  logic                 core_reset_n;
  logic                 chn_reset_n;
  logic                 cfg_reset_n;
  logic                 sample_clear;
  logic                 dispatch_clear;
  logic                 sample_accept;
  logic                 chn_hold;
  logic [3:0]           channel_request;
  logic                 dispatch_request;
  logic [3:0]           channel_enable;
  logic                 dispatch_enable;
  logic [3:0]           channel_clock;
  logic                 dispatch_clock;

  logic                 fifo_valid;
  logic                 fifo_read;
  logic                 fifo_read_seen;
  logic [47:0]          fifo_data;
  logic                 fifo_empty_core;

  logic                 enable_core;
  logic [31:0][24:0]    formats;
  logic [7:0][31:0]     train_cores;
  logic [15:0]          gain_delay;
  logic [15:0]          gain_doppler;
  logic [15:0]          gain_rate;
  logic [15:0]          gain_power;

  logic                 dispatch_record_request;
  logic [10:0]          dispatch_record_user;
  logic                 dispatch_record_valid;
  logic [3:0]           burst_valid;
  logic [3:0]           burst_valid_seen;
  logic [3:0]           burst_ready;
  logic [3:0]           burst_ready_seen;
  logic [31:0]          burst_data;
  logic                 burst_header;
  logic                 burst_abort;
  logic                 abort_strobe;
  logic                 abort_strobe_seen;
  logic                 burst_open;
  logic                 dispatcher_busy;

  logic [3:0]           soft_valid;
  logic [3:0]           soft_valid_seen;
  logic [3:0]           soft_ready;
  logic [3:0][63:0]     soft_data;
  logic [3:0][15:0]     soft_tag;
  logic [3:0]           soft_last;
  logic [3:0]           meas_valid;
  logic [3:0]           meas_valid_seen;
  logic [3:0]           meas_ready;
  logic [3:0]           meas_ready_seen;
  logic [3:0][15:0]     meas_tag;
  logic [3:0][15:0]     meas_timing;
  logic [3:0][15:0]     meas_freq;
  logic [3:0][15:0]     meas_power;
  logic [3:0]           status_free;
  logic [3:0]           status_busy;

  logic                 track_read_request;
  logic                 track_write_request;
  logic [10:0]          track_user;
  logic [63:0]          track_write_data;
  logic                 track_read_valid;
  logic                 track_write_done;
  logic                 tracking_busy;

  logic                 core_ready;
  logic                 user_state_busy;
  logic [63:0]          record_data;
  logic                 host_record_request;
  logic                 host_record_write;
  logic                 host_record_high;
  logic [10:0]          host_record_user;
  logic [31:0]          host_record_wdata;
  logic                 host_record_ack;
  logic                 host_record_ack_seen;

  logic                 merge_busy;
  logic                 burst_done;
  logic                 core_idle;

  // clocks, resets and regional gates
  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_chn(clk_chn),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_chn_n(rst_chn_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .core_clock(core_clock),
    .chn_clock(chn_clock),
    .cfg_clock(cfg_clock),
    .core_reset_n(core_reset_n),
    .chn_reset_n(chn_reset_n),
    .cfg_reset_n(cfg_reset_n),
    .sample_clear(sample_clear),
    .dispatch_clear(dispatch_clear),
    .sample_accept(sample_accept),
    .chn_hold(chn_hold),
    .channel_request(channel_request),
    .dispatch_request(dispatch_request),
    .channel_enable(channel_enable),
    .dispatch_enable(dispatch_enable),
    .channel_clock(channel_clock),
    .dispatch_clock(dispatch_clock)
  );

  // a region's clock runs while it holds work or is offered a transfer, and for register
  // accesses to the user records.
  assign channel_request = status_busy | burst_valid;
  assign dispatch_request = dispatcher_busy | burst_open | ~fifo_empty_core | dispatch_clear
                          | tracking_busy | (|meas_valid) | user_state_busy | host_record_request;

  // every valid, ready or strobe that leaves a gated region is qualified by that region's
  // enable, so that a transfer completes only on an edge that both sides see.
  assign fifo_read_seen = fifo_read & dispatch_enable;
  assign burst_valid_seen = burst_valid & {4{dispatch_enable}};
  assign burst_ready_seen = burst_ready & channel_enable;
  assign soft_valid_seen = soft_valid & channel_enable;
  assign meas_valid_seen = meas_valid & channel_enable;
  assign meas_ready_seen = meas_ready & {4{dispatch_enable}};
  assign abort_strobe_seen = abort_strobe & dispatch_enable;
  assign host_record_ack_seen = host_record_ack & dispatch_enable;

  // sample ingress
  ingress u_ingress (
    .clk_chn(chn_clock),
    .chn_rst_n(chn_reset_n),
    .chn_hold(chn_hold),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .clk_core(core_clock),
    .core_rst_n(core_reset_n),
    .core_clear(sample_clear),
    .fifo_valid(fifo_valid),
    .fifo_read(fifo_read_seen),
    .fifo_data(fifo_data),
    .fifo_empty_core(fifo_empty_core),
    .scan_en(scan_en)
  );

  // dispatch region
  dispatcher u_dispatcher (
    .clk(dispatch_clock),
    .rst_n(core_reset_n),
    .clear(dispatch_clear),
    .fifo_valid(fifo_valid),
    .fifo_read(fifo_read),
    .fifo_data(fifo_data),
    .fifo_empty(fifo_empty_core),
    .enable(enable_core),
    .formats(formats),
    .train_cores(train_cores),
    .record_request(dispatch_record_request),
    .record_user(dispatch_record_user),
    .record_valid(dispatch_record_valid),
    .record_data(record_data),
    .channel_free(status_free),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready_seen),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .abort_strobe(abort_strobe),
    .burst_open(burst_open),
    .busy(dispatcher_busy)
  );

  tracking u_tracking (
    .clk(dispatch_clock),
    .rst_n(core_reset_n),
    .gain_delay(gain_delay),
    .gain_doppler(gain_doppler),
    .gain_rate(gain_rate),
    .gain_power(gain_power),
    .meas_valid(meas_valid_seen),
    .meas_ready(meas_ready),
    .meas_tag(meas_tag),
    .meas_timing(meas_timing),
    .meas_freq(meas_freq),
    .meas_power(meas_power),
    .read_request(track_read_request),
    .write_request(track_write_request),
    .user(track_user),
    .write_data(track_write_data),
    .read_valid(track_read_valid),
    .write_done(track_write_done),
    .read_data(record_data),
    .busy(tracking_busy)
  );

  user_state u_user_state (
    .clk(dispatch_clock),
    .rst_n(core_reset_n),
    .ready(core_ready),
    .busy(user_state_busy),
    .track_read_request(track_read_request),
    .track_write_request(track_write_request),
    .track_user(track_user),
    .track_write_data(track_write_data),
    .track_read_valid(track_read_valid),
    .track_write_done(track_write_done),
    .dispatch_request(dispatch_record_request),
    .dispatch_user(dispatch_record_user),
    .dispatch_valid(dispatch_record_valid),
    .host_request(host_record_request),
    .host_write(host_record_write),
    .host_high(host_record_high),
    .host_user(host_record_user),
    .host_wdata(host_record_wdata),
    .host_ack(host_record_ack),
    .read_data(record_data)
  );

  // equalizer channels
  eq_channel u_channel0 (
    .clk_core(channel_clock[0]),
    .rst_core_n(core_reset_n),
    .burst_valid(burst_valid_seen[0]),
    .burst_ready(burst_ready[0]),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .soft_valid(soft_valid[0]),
    .soft_ready(soft_ready[0]),
    .soft_data(soft_data[0]),
    .soft_tag(soft_tag[0]),
    .soft_last(soft_last[0]),
    .meas_valid(meas_valid[0]),
    .meas_ready(meas_ready_seen[0]),
    .meas_tag(meas_tag[0]),
    .meas_timing(meas_timing[0]),
    .meas_freq(meas_freq[0]),
    .meas_power(meas_power[0]),
    .status_free(status_free[0]),
    .status_busy(status_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  eq_channel u_channel1 (
    .clk_core(channel_clock[1]),
    .rst_core_n(core_reset_n),
    .burst_valid(burst_valid_seen[1]),
    .burst_ready(burst_ready[1]),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .soft_valid(soft_valid[1]),
    .soft_ready(soft_ready[1]),
    .soft_data(soft_data[1]),
    .soft_tag(soft_tag[1]),
    .soft_last(soft_last[1]),
    .meas_valid(meas_valid[1]),
    .meas_ready(meas_ready_seen[1]),
    .meas_tag(meas_tag[1]),
    .meas_timing(meas_timing[1]),
    .meas_freq(meas_freq[1]),
    .meas_power(meas_power[1]),
    .status_free(status_free[1]),
    .status_busy(status_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  eq_channel u_channel2 (
    .clk_core(channel_clock[2]),
    .rst_core_n(core_reset_n),
    .burst_valid(burst_valid_seen[2]),
    .burst_ready(burst_ready[2]),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .soft_valid(soft_valid[2]),
    .soft_ready(soft_ready[2]),
    .soft_data(soft_data[2]),
    .soft_tag(soft_tag[2]),
    .soft_last(soft_last[2]),
    .meas_valid(meas_valid[2]),
    .meas_ready(meas_ready_seen[2]),
    .meas_tag(meas_tag[2]),
    .meas_timing(meas_timing[2]),
    .meas_freq(meas_freq[2]),
    .meas_power(meas_power[2]),
    .status_free(status_free[2]),
    .status_busy(status_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  eq_channel u_channel3 (
    .clk_core(channel_clock[3]),
    .rst_core_n(core_reset_n),
    .burst_valid(burst_valid_seen[3]),
    .burst_ready(burst_ready[3]),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .soft_valid(soft_valid[3]),
    .soft_ready(soft_ready[3]),
    .soft_data(soft_data[3]),
    .soft_tag(soft_tag[3]),
    .soft_last(soft_last[3]),
    .meas_valid(meas_valid[3]),
    .meas_ready(meas_ready_seen[3]),
    .meas_tag(meas_tag[3]),
    .meas_timing(meas_timing[3]),
    .meas_freq(meas_freq[3]),
    .meas_power(meas_power[3]),
    .status_free(status_free[3]),
    .status_busy(status_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the top's own chains are stitched by the flow.
  assign scan_out[23:16] = 8'd0;

  // output merge and register file on the ungated core clock
  output_merge u_output_merge (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .soft_valid(soft_valid_seen),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_tag(soft_tag),
    .soft_last(soft_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_soft(out_soft),
    .out_tag(out_tag),
    .burst_done(burst_done),
    .busy(merge_busy)
  );

  assign core_idle = ~dispatcher_busy & ~burst_open & fifo_empty_core & ~(|status_busy)
                   & ~tracking_busy & ~merge_busy;

  register_file u_register_file (
    .clk_cfg(cfg_clock),
    .cfg_rst_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_core(core_clock),
    .core_rst_n(core_reset_n),
    .enable_core(enable_core),
    .sample_accept(sample_accept),
    .formats(formats),
    .train_cores(train_cores),
    .gain_delay(gain_delay),
    .gain_doppler(gain_doppler),
    .gain_rate(gain_rate),
    .gain_power(gain_power),
    .core_ready(core_ready),
    .core_idle(core_idle),
    .abort_strobe(abort_strobe_seen),
    .burst_strobe(burst_done),
    .record_request(host_record_request),
    .record_write(host_record_write),
    .record_high(host_record_high),
    .record_user(host_record_user),
    .record_wdata(host_record_wdata),
    .record_ack(host_record_ack_seen),
    .record_rdata(record_data)
  );

  // transfers across region boundaries are seen by a clocked receiver
  fifo_read_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !(fifo_valid && fifo_read_seen) || dispatch_enable);

  abort_strobe_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !abort_strobe_seen || dispatch_enable);

  record_ack_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !host_record_ack_seen || dispatch_enable);

  for (genvar k = 0; k < 4; k++) begin : gen_transfer_checks
    burst_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
      !(burst_valid_seen[k] && burst_ready_seen[k]) || (channel_enable[k] && dispatch_enable));

    soft_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
      !(soft_valid_seen[k] && soft_ready[k]) || channel_enable[k]);

    meas_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
      !(meas_valid_seen[k] && meas_ready_seen[k]) || (channel_enable[k] && dispatch_enable));
  end

endmodule
