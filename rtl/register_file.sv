module register_file (
  input  logic             clk_cfg,
  input  logic             cfg_rst_n,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  input  logic             clk_core,
  input  logic             core_rst_n,
  output logic             enable_core,
  output logic             sample_accept,
  output logic [31:0][24:0] formats,
  output logic [7:0][31:0] train_cores,
  output logic [15:0]      gain_delay,
  output logic [15:0]      gain_doppler,
  output logic [15:0]      gain_rate,
  output logic [15:0]      gain_power,

  input  logic             core_ready,
  input  logic             core_idle,
  input  logic             abort_strobe,
  input  logic             burst_strobe,

  output logic             record_request,
  output logic             record_write,
  output logic             record_high,
  output logic [10:0]      record_user,
  output logic [31:0]      record_wdata,
  input  logic             record_ack,
  input  logic [63:0]      record_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;

  typedef enum logic [2:0] {
    HOST_START,
    HOST_IDLE,
    HOST_CORE,
    HOST_DRAIN,
    HOST_DONE
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_RECORD,
    CORE_DONE
  } core_state_t;

  // clk_cfg side
  logic             req_q;
  logic             write_q;
  logic [15:0]      addr_q;
  logic [31:0]      wdata_q;
  logic             request_dropped;
  host_state_t      host_state;

  logic             enable;
  logic             write_ignored;
  logic [31:0]      gain_track0;
  logic [31:0]      gain_track1;
  logic [31:0][19:0] format_fields;
  logic [7:0][31:0] train;

  logic             core_request;
  logic             core_ack_cfg;
  logic             core_ready_cfg;
  logic             drained_cfg;

  logic             is_id;
  logic             is_control;
  logic             is_status;
  logic             is_abort_count;
  logic             is_burst_count;
  logic             is_gain0;
  logic             is_gain1;
  logic             is_format;
  logic             is_train;
  logic             is_record;
  logic             needs_core;
  logic             is_config_write;
  logic [19:0]      format_read;
  logic [31:0]      local_rdata;

  // clk_core side
  core_state_t      core_state;
  logic             core_request_sync;
  logic             core_ack;
  logic             core_is_record;
  logic             core_is_burst;
  logic             core_write;
  logic [11:0]      core_offset;
  logic [31:0]      core_wdata;
  logic [31:0]      core_rdata;
  logic [31:0]      abort_count;
  logic [31:0]      burst_count;
  logic [4:0]       idle_count;
  logic             drained;

  // port registers
  always_ff @(posedge clk_cfg) begin
    req_q <= cfg_req;
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // the request pin register has no reset, so that the reset can see whether the host dropped an
  // access that was in flight. An access still requested after the reset is abandoned, not served.
  always_ff @(posedge clk_cfg)
    if (cfg_rst_n)
      request_dropped <= 1'b0;
    else
      request_dropped <= request_dropped | ~req_q;

  // decode
  assign is_id = addr_q == 16'h0000;
  assign is_control = addr_q == 16'h0001;
  assign is_status = addr_q == 16'h0002;
  assign is_abort_count = addr_q == 16'h0003;
  assign is_burst_count = addr_q == 16'h0004;
  assign is_gain0 = addr_q == 16'h0008;
  assign is_gain1 = addr_q == 16'h0009;
  assign is_format = addr_q[15:5] == 11'h001;
  assign is_train = addr_q[15:3] == 13'h0008;
  assign is_record = addr_q[15:12] == 4'h1;

  assign needs_core = is_record | (~write_q & (is_abort_count | is_burst_count));
  assign is_config_write = write_q & (is_gain0 | is_gain1 | is_format | is_train);

  assign format_read = format_fields[addr_q[4:0]];

  always_comb begin
    local_rdata = 32'd0;
    if (is_id)
      local_rdata = ID_VALUE;
    if (is_control)
      local_rdata = {31'd0, enable};
    if (is_status)
      local_rdata = {28'd0, drained_cfg, core_ready_cfg, write_ignored, enable};
    if (is_gain0)
      local_rdata = gain_track0;
    if (is_gain1)
      local_rdata = gain_track1;
    if (is_format)
      local_rdata = {7'd0, format_read[19], 5'd0, format_read[18:0]};
    if (is_train)
      local_rdata = train[addr_q[2:0]];
  end

  // host access sequence
  always_ff @(posedge clk_cfg or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      host_state <= HOST_START;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      core_request <= 1'b0;
      enable <= 1'b0;
      write_ignored <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (host_state)
        HOST_START:
          if (request_dropped || !req_q)
            host_state <= HOST_IDLE;
          else
            host_state <= HOST_DONE;
        HOST_IDLE:
          if (req_q) begin
            if (needs_core)
              host_state <= HOST_CORE;
            else if (is_config_write && enable) begin
              write_ignored <= 1'b1;
              cfg_ack <= 1'b1;
              host_state <= HOST_DONE;
            end else if (is_config_write)
              host_state <= HOST_DRAIN;
            else begin
              if (write_q && is_control) begin
                enable <= wdata_q[0];
                write_ignored <= 1'b0;
              end
              cfg_rdata <= write_q ? 32'd0 : local_rdata;
              cfg_ack <= 1'b1;
              host_state <= HOST_DONE;
            end
          end
        HOST_CORE:
          if (!core_request && !core_ack_cfg)
            core_request <= 1'b1;
          else if (core_request && core_ack_cfg) begin
            core_request <= 1'b0;
            cfg_rdata <= write_q ? 32'd0 : core_rdata;
            cfg_ack <= 1'b1;
            host_state <= HOST_DONE;
          end
        HOST_DRAIN:
          if (drained_cfg) begin
            cfg_ack <= 1'b1;
            host_state <= HOST_DONE;
          end
        default:
          if (!req_q)
            host_state <= HOST_IDLE;
      endcase
    end

  // configuration registers
  always_ff @(posedge clk_cfg or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      gain_track0 <= 32'd0;
      gain_track1 <= 32'd0;
      format_fields <= '0;
      train <= '0;
    end else if (host_state == HOST_DRAIN && drained_cfg) begin
      if (is_gain0)
        gain_track0 <= wdata_q;
      if (is_gain1)
        gain_track1 <= wdata_q;
      if (is_format)
        format_fields[addr_q[4:0]] <= {wdata_q[24], wdata_q[18:0]};
      if (is_train)
        train[addr_q[2:0]] <= wdata_q;
    end

  for (genvar n = 0; n < 32; n++) begin : gen_formats
    assign formats[n] = {format_fields[n][19], 5'd0, format_fields[n][18:0]};
  end

  assign train_cores = train;
  assign gain_delay = gain_track0[15:0];
  assign gain_doppler = gain_track0[31:16];
  assign gain_rate = gain_track1[15:0];
  assign gain_power = gain_track1[31:16];

  // core flags into clk_cfg
  sync_bit u_sync_core_ack (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(core_ack),
    .q(core_ack_cfg)
  );

  sync_bit u_sync_core_ready (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(core_ready),
    .q(core_ready_cfg)
  );

  sync_bit u_sync_drained (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(drained),
    .q(drained_cfg)
  );

  // configuration flags into clk_core
  sync_bit u_sync_enable (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(enable),
    .q(enable_core)
  );

  sync_bit u_sync_core_request (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(core_request),
    .q(core_request_sync)
  );

  // core side of the handshake
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      record_request <= 1'b0;
    end else
      case (core_state)
        CORE_IDLE:
          if (core_request_sync && core_ready)
            core_state <= CORE_DECODE;
        CORE_DECODE:
          if (core_is_record) begin
            record_request <= 1'b1;
            core_state <= CORE_RECORD;
          end else begin
            core_ack <= 1'b1;
            core_state <= CORE_DONE;
          end
        CORE_RECORD:
          if (record_ack) begin
            record_request <= 1'b0;
            core_ack <= 1'b1;
            core_state <= CORE_DONE;
          end
        default:
          if (!core_request_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
      endcase

  // the host fields are held while the request is up, and are taken only after the synchronized
  // request is seen.
  always_ff @(posedge clk_core)
    if (core_state == CORE_IDLE && core_request_sync && core_ready) begin
      core_is_record <= addr_q[12];
      core_write <= write_q;
      core_offset <= addr_q[11:0];
      core_wdata <= wdata_q;
    end

  assign core_is_burst = core_offset[2];
  assign record_write = core_write;
  assign record_high = core_offset[0];
  assign record_user = core_offset[11:1];
  assign record_wdata = core_wdata;

  // read data stays unchanged while core_ack is high
  always_ff @(posedge clk_core)
    if (core_state == CORE_DECODE && !core_is_record)
      core_rdata <= core_is_burst ? burst_count : abort_count;
    else if (core_state == CORE_RECORD && record_ack)
      core_rdata <= record_high ? record_rdata[63:32] : record_rdata[31:0];

  // counters
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      abort_count <= 32'd0;
      burst_count <= 32'd0;
    end else begin
      if (abort_strobe)
        abort_count <= abort_count + 32'd1;
      if (burst_strobe)
        burst_count <= burst_count + 32'd1;
    end

  // the drained flag waits 31 idle cycles, longer than a sample accepted just before in_ready fell
  // takes to reach the read side of the ingress FIFO.
  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      idle_count <= 5'd0;
      drained <= 1'b0;
    end else if (enable_core || !core_idle || !core_ready) begin
      idle_count <= 5'd0;
      drained <= 1'b0;
    end else if (idle_count != 5'd31)
      idle_count <= idle_count + 5'd1;
    else
      drained <= 1'b1;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      sample_accept <= 1'b0;
    else
      sample_accept <= enable_core & core_ready;

endmodule
