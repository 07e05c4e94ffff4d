`timescale 1ns/1ps

module record_path_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real CFG_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int CFG_LIMIT = 4;
  localparam int CORE_LIMIT = 4000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_BURST_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_GAIN_TRACK0 = 16'h0008;
  localparam logic [15:0] ADDR_GAIN_TRACK1 = 16'h0009;
  localparam logic [15:0] ADDR_FORMAT = 16'h0020;
  localparam logic [15:0] ADDR_TRAIN = 16'h0040;

  localparam logic [31:0] STATUS_ENABLE = 32'h1;
  localparam logic [31:0] STATUS_WRITE_IGNORED = 32'h2;
  localparam logic [31:0] STATUS_CORE_READY = 32'h4;
  localparam logic [31:0] STATUS_DRAINED = 32'h8;

  // clocks
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // resets, built as in clock_reset
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n = 1'b0;
  logic [1:0] cfg_stages = 2'b00;
  logic [1:0] cfg_core_stages = 2'b00;
  logic [1:0] core_stages = 2'b00;
  logic       cfg_rst_n;
  logic       core_source_n;
  logic       core_rst_n;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n)
      cfg_stages <= 2'b00;
    else
      cfg_stages <= {cfg_stages[0], 1'b1};

  assign cfg_rst_n = cfg_stages[1];

  always_ff @(posedge clk_core)
    cfg_core_stages <= {cfg_core_stages[0], cfg_rst_n};

  assign core_source_n = rst_core_n & cfg_core_stages[1];

  always_ff @(posedge clk_core or negedge core_source_n)
    if (!core_source_n)
      core_stages <= 2'b00;
    else
      core_stages <= {core_stages[0], 1'b1};

  assign core_rst_n = core_stages[1];

  // host port
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // core-side stand-ins
  logic        bench_idle = 1'b1;
  logic        abort_strobe = 1'b0;
  logic        burst_strobe = 1'b0;
  logic        dispatch_request = 1'b0;
  logic [10:0] dispatch_user = '0;
  logic        dispatch_valid;

  logic [3:0]       meas_valid = '0;
  logic [3:0]       meas_ready;
  logic [3:0][15:0] meas_tag = '0;
  logic [3:0][15:0] meas_timing = '0;
  logic [3:0][15:0] meas_freq = '0;
  logic [3:0][15:0] meas_power = '0;

  logic             enable_core;
  logic             sample_accept;
  logic [31:0][24:0] formats;
  logic [7:0][31:0] train_cores;
  logic [15:0]      gain_delay;
  logic [15:0]      gain_doppler;
  logic [15:0]      gain_rate;
  logic [15:0]      gain_power;
  logic             core_ready;
  logic             core_idle;
  logic             host_request;
  logic             host_write;
  logic             host_high;
  logic [10:0]      host_user;
  logic [31:0]      host_wdata;
  logic             host_ack;
  logic             user_state_busy;
  logic [63:0]      read_data;
  logic             track_read_request;
  logic             track_write_request;
  logic [10:0]      track_user;
  logic [63:0]      track_write_data;
  logic             track_read_valid;
  logic             track_write_done;
  logic             tracking_busy;

  // dispatch region gate, as in clock_reset
  logic dispatch_enable;
  logic gate_open;
  logic dispatch_clock;
  logic gate_request;

  assign gate_request = tracking_busy | user_state_busy | host_request | (|meas_valid) | dispatch_request;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)
      dispatch_enable <= 1'b1;
    else
      dispatch_enable <= gate_request;

  always_latch
    if (!clk_core)
      gate_open = dispatch_enable;

  assign dispatch_clock = clk_core & gate_open;

  assign core_idle = bench_idle & ~tracking_busy;

  register_file u_register_file (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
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
    .abort_strobe(abort_strobe),
    .burst_strobe(burst_strobe),
    .record_request(host_request),
    .record_write(host_write),
    .record_high(host_high),
    .record_user(host_user),
    .record_wdata(host_wdata),
    .record_ack(host_ack & dispatch_enable),
    .record_rdata(read_data)
  );

  user_state u_user_state (
    .clk(dispatch_clock),
    .rst_n(core_rst_n),
    .ready(core_ready),
    .busy(user_state_busy),
    .track_read_request(track_read_request),
    .track_write_request(track_write_request),
    .track_user(track_user),
    .track_write_data(track_write_data),
    .track_read_valid(track_read_valid),
    .track_write_done(track_write_done),
    .dispatch_request(dispatch_request),
    .dispatch_user(dispatch_user),
    .dispatch_valid(dispatch_valid),
    .host_request(host_request),
    .host_write(host_write),
    .host_high(host_high),
    .host_user(host_user),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .read_data(read_data)
  );

  tracking u_tracking (
    .clk(dispatch_clock),
    .rst_n(core_rst_n),
    .gain_delay(gain_delay),
    .gain_doppler(gain_doppler),
    .gain_rate(gain_rate),
    .gain_power(gain_power),
    .meas_valid(meas_valid),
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
    .read_data(read_data),
    .busy(tracking_busy)
  );

  // results
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  task automatic expect_equal(input logic [63:0] actual, input logic [63:0] expected, input string what);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s: got %h, expected %h", what, actual, expected));
  endtask

  // host protocol monitor
  int acks_for_request = 0;

  always @(posedge clk_cfg) begin
    if (cfg_ack && !cfg_req)
      fail("cfg_ack without a request");
    if (!cfg_req)
      acks_for_request <= 0;
    else if (cfg_ack) begin
      acks_for_request <= acks_for_request + 1;
      if (acks_for_request != 0)
        fail("second cfg_ack for one request");
    end
  end

  // transfers from the dispatch region are taken only on edges that the region sees
  always @(posedge clk_core)
    if (core_rst_n && host_ack && dispatch_enable !== 1'b1)
      fail("record acknowledge seen while the dispatch region was not clocked");

  // no access to a user is granted while its update is pending
  always @(posedge dispatch_clock)
    if (core_rst_n && u_user_state.pending_valid) begin
      if (u_user_state.grant_dispatch && dispatch_user == u_user_state.pending_user)
        fail("dispatcher read granted for a user whose update is pending");
      if (u_user_state.grant_host && host_user == u_user_state.pending_user)
        fail("register access granted for a user whose update is pending");
    end

  logic cfg_released = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input int limit, output logic [31:0] value);
    int cycles = 0;
    int allowed = cfg_released ? limit + 2 : limit;
    cfg_released = 1'b0;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < 40000);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack for %04h", address));
    else if (cycles > allowed)
      fail($sformatf("access to %04h acknowledged after %0d cycles, limit %0d", address, cycles, allowed));
    value = cfg_rdata;
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    @(posedge clk_cfg);
  endtask

  function automatic int limit_of(input logic [15:0] address);
    if (address[15:12] == 4'h1 || address == ADDR_ABORT_COUNT || address == ADDR_BURST_COUNT)
      return CORE_LIMIT;
    return CFG_LIMIT;
  endfunction

  function automatic bit is_configuration(input logic [15:0] address);
    return address == ADDR_GAIN_TRACK0 || address == ADDR_GAIN_TRACK1 || address[15:5] == 11'h001
        || address[15:3] == 13'h0008;
  endfunction

  // a configuration write while disabled waits for the drain, which the bench may hold off
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, is_configuration(address) ? CORE_LIMIT : limit_of(address), unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0, limit_of(address), value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    expect_equal(64'(value), 64'(expected), what);
  endtask

  function automatic logic [15:0] record_address(input int user, input bit high);
    return 16'h1000 + 16'(2 * user) + 16'(high);
  endfunction

  task automatic write_record(input int user, input logic [63:0] record);
    write_register(record_address(user, 1'b0), record[31:0]);
    write_register(record_address(user, 1'b1), record[63:32]);
  endtask

  task automatic read_record(input int user, output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    read_register(record_address(user, 1'b0), low);
    read_register(record_address(user, 1'b1), high);
    record = {high, low};
  endtask

  task automatic expect_record(input int user, input logic [63:0] expected, input string what);
    logic [63:0] record;
    read_record(user, record);
    expect_equal(record, expected, $sformatf("%s, user %0d", what, user));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status = '0;
    int polls = 0;
    while (!(status & STATUS_CORE_READY) && polls < 500) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (!(status & STATUS_CORE_READY))
      fail("core_ready never rose");
  endtask

  // reference loop filters
  logic [31:0] gain0 = '0;
  logic [31:0] gain1 = '0;

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic logic [63:0] updated_record(input logic [63:0] record, input logic [15:0] timing,
                                                 input logic [15:0] freq, input logic [15:0] power);
    longint k_d = longint'(signed'(gain0[15:0]));
    longint k_f = longint'(signed'(gain0[31:16]));
    longint k_r = longint'(signed'(gain1[15:0]));
    longint k_p = longint'(signed'(gain1[31:16]));
    longint delay = longint'(record[15:0]);
    longint doppler = longint'(signed'(record[31:16]));
    longint rate = longint'(signed'(record[47:32]));
    longint level = longint'(record[63:48]);
    longint new_delay = clamp(delay + ((k_d * longint'(signed'(timing))) >>> 12), 0, 65535);
    longint new_doppler = clamp(doppler + ((k_f * longint'(signed'(freq))) >>> 12), -32768, 32767);
    longint new_rate = clamp(rate + ((k_r * longint'(signed'(freq))) >>> 12), -32768, 32767);
    longint new_level = clamp(level + ((k_p * (longint'(power) - level)) >>> 12), 0, 65535);
    return {16'(new_level), 16'(new_rate), 16'(new_doppler), 16'(new_delay)};
  endfunction

  // measurement senders, one per channel
  task automatic offer_measurement(input int channel, input int user, input logic [15:0] timing,
                                   input logic [15:0] freq, input logic [15:0] power);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    meas_tag[channel] = {11'(user), 5'd3};
    meas_timing[channel] = timing;
    meas_freq[channel] = freq;
    meas_power[channel] = power;
    meas_valid[channel] = 1'b1;
    do
      @(posedge clk_core);
    while (!(meas_ready[channel] && dispatch_enable));
    #(DRIVE_DELAY);
    meas_valid[channel] = 1'b0;
  endtask

  task automatic wait_tracking_idle();
    int cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while ((tracking_busy || user_state_busy) && cycles < 10000);
    if (tracking_busy)
      fail("tracking did not finish");
  endtask

  // dispatcher stand-in on the gated clock
  task automatic dispatcher_read(input int user, output logic [63:0] record);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    dispatch_user = 11'(user);
    dispatch_request = 1'b1;
    do
      @(posedge dispatch_clock);
    while (!dispatch_valid);
    record = read_data;
    #(DRIVE_DELAY);
    dispatch_request = 1'b0;
  endtask

  task automatic pulse_counters(input int aborts, input int bursts);
    for (int n = 0; n < aborts || n < bursts; n++) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      abort_strobe = n < aborts;
      burst_strobe = n < bursts;
    end
    @(posedge clk_core);
    #(DRIVE_DELAY);
    abort_strobe = 1'b0;
    burst_strobe = 1'b0;
  endtask

  task automatic release_resets();
    repeat (3) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    cfg_released = 1'b1;
  endtask

  // no control output is unknown once the resets have acted
  task automatic check_known();
    repeat (10) @(posedge clk_cfg);
    checks++;
    if ($isunknown({cfg_ack, cfg_rdata, enable_core, sample_accept, core_ready, host_request, meas_ready,
                    track_read_request, track_write_request, tracking_busy, user_state_busy, dispatch_valid,
                    host_ack, track_read_valid, track_write_done, dispatch_enable}))
      fail("control output unknown after reset");
  endtask

  // register access and configuration rules
  task automatic test_registers();
    expect_register(ADDR_ID, 32'h4252_5801, "ID");
    wait_core_ready();
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    repeat (50) @(posedge clk_cfg);
    expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_DRAINED, "STATUS idle and disabled");

    write_register(ADDR_FORMAT + 16'd3, 32'hffff_ffff);
    expect_register(ADDR_FORMAT + 16'd3, 32'h0107_ffff, "FORMAT holds only its fields");
    write_register(ADDR_FORMAT + 16'd3, 32'h0102_1a93);
    expect_register(ADDR_FORMAT + 16'd3, 32'h0102_1a93, "FORMAT[3]");
    expect_equal(64'(formats[3]), 64'h0102_1a93, "format of slot 3 at the core");
    write_register(ADDR_TRAIN + 16'd7, 32'h1234_abcd);
    expect_register(ADDR_TRAIN + 16'd7, 32'h1234_abcd, "TRAIN[7]");
    expect_equal(64'(train_cores[7]), 64'h1234_abcd, "training core 7 at the core");
    expect_register(16'h0005, 32'h0, "unmapped address reads 0");
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, 32'h4252_5801, "ID after a write");

    // a configuration write while disabled waits until the core is drained
    bench_idle = 1'b0;
    fork
      write_register(ADDR_GAIN_TRACK0, 32'h0123_4567);
      begin
        repeat (100) @(posedge clk_cfg);
        expect_equal(64'(gain_delay), 64'h0, "gain written before the core drained");
        bench_idle = 1'b1;
      end
    join
    expect_register(ADDR_GAIN_TRACK0, 32'h0123_4567, "GAIN_TRACK0 after the drain");

    // a configuration write while enabled is ignored and flagged
    write_register(ADDR_CONTROL, 32'h1);
    repeat (10) @(posedge clk_cfg);
    expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_CORE_READY, "STATUS enabled");
    write_register(ADDR_GAIN_TRACK0, 32'h7777_7777);
    expect_register(ADDR_GAIN_TRACK0, 32'h0123_4567, "GAIN_TRACK0 written while enabled");
    expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_WRITE_IGNORED | STATUS_CORE_READY, "write_ignored set");
    expect_equal(64'(sample_accept), 64'h1, "samples admitted while enabled");
    write_register(ADDR_CONTROL, 32'h0);
    repeat (60) @(posedge clk_cfg);
    expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_DRAINED, "write_ignored cleared by CONTROL");

    // counters need the core
    pulse_counters(5, 3);
    expect_register(ADDR_ABORT_COUNT, 32'd5, "ABORT_COUNT");
    expect_register(ADDR_BURST_COUNT, 32'd3, "BURST_COUNT");
  endtask

  // user records through the register port
  logic [63:0] shadow [2048];

  task automatic test_records();
    int users [8] = '{0, 511, 512, 1023, 1024, 1535, 1536, 2047};
    foreach (users[n]) begin
      shadow[users[n]] = {$urandom(), $urandom()};
      write_record(users[n], shadow[users[n]]);
    end
    foreach (users[n])
      expect_record(users[n], shadow[users[n]], "record written through the port");
    write_register(record_address(512, 1'b0), 32'hcafe_f00d);
    shadow[512][31:0] = 32'hcafe_f00d;
    expect_record(512, shadow[512], "low half written alone");
    write_register(record_address(1535, 1'b1), 32'hbeef_0001);
    shadow[1535][63:32] = 32'hbeef_0001;
    expect_record(1535, shadow[1535], "high half written alone");
  endtask

  // loop filters against the formulas
  task automatic set_gains(input logic [31:0] track0, input logic [31:0] track1);
    gain0 = track0;
    gain1 = track1;
    write_register(ADDR_GAIN_TRACK0, track0);
    write_register(ADDR_GAIN_TRACK1, track1);
  endtask

  task automatic run_updates(input int rounds, input bit extreme);
    for (int round = 0; round < rounds; round++) begin
      int user [4];
      logic [15:0] timing [4];
      logic [15:0] freq [4];
      logic [15:0] power [4];
      for (int k = 0; k < 4; k++) begin
        user[k] = 512 * k + 16 * round + k + 1;
        if (extreme) begin
          shadow[user[k]] = {(k[0] ? 16'hfff0 : 16'h0008), (k[1] ? 16'h7ff0 : 16'h8010),
                             (k[0] ? 16'h7ffe : 16'h8001), (k[1] ? 16'hfffa : 16'h0004)};
          timing[k] = k[1] ? 16'h7fff : 16'h8000;
          freq[k] = k[0] ? 16'h7fff : 16'h8000;
          power[k] = k[0] ? 16'h0000 : 16'hffff;
        end else begin
          shadow[user[k]] = {$urandom(), $urandom()};
          timing[k] = 16'($urandom());
          freq[k] = 16'($urandom());
          power[k] = 16'($urandom());
        end
        write_record(user[k], shadow[user[k]]);
      end
      fork
        offer_measurement(0, user[0], timing[0], freq[0], power[0]);
        offer_measurement(1, user[1], timing[1], freq[1], power[1]);
        offer_measurement(2, user[2], timing[2], freq[2], power[2]);
        offer_measurement(3, user[3], timing[3], freq[3], power[3]);
      join
      wait_tracking_idle();
      for (int k = 0; k < 4; k++) begin
        shadow[user[k]] = updated_record(shadow[user[k]], timing[k], freq[k], power[k]);
        expect_record(user[k], shadow[user[k]], "tracking update");
      end
    end
  endtask

  // accesses to a user whose update is pending wait for the write-back
  task automatic wait_pending();
    do
      @(posedge clk_core);
    while (!u_user_state.pending_valid);
  endtask

  task automatic test_pending_hold();
    int user = 700;
    logic [63:0] dispatched;
    logic [63:0] updated;
    shadow[user] = 64'h1111_2222_3333_4444;
    write_record(user, shadow[user]);
    updated = updated_record(shadow[user], 16'h0400, 16'hfc00, 16'h8000);
    fork
      offer_measurement(1, user, 16'h0400, 16'hfc00, 16'h8000);
      begin
        wait_pending();
        dispatcher_read(user, dispatched);
        if (tracking_busy)
          fail("dispatcher read completed before the write-back");
      end
      begin
        wait_pending();
        write_register(record_address(user, 1'b0), 32'h5555_6666);
        if (tracking_busy)
          fail("register write completed before the write-back");
      end
    join
    wait_tracking_idle();
    expect_equal(dispatched, updated, "dispatcher read of a pending user sees the update");
    shadow[user] = {updated[63:32], 32'h5555_6666};
    expect_record(user, shadow[user], "register write held until the write-back");

    // a register write that meets a tracking update is applied once, before or after it
    user = 1900;
    shadow[user] = 64'h0100_0200_0300_0400;
    write_record(user, shadow[user]);
    fork
      offer_measurement(2, user, 16'h0100, 16'h0100, 16'h0100);
      write_register(record_address(user, 1'b1), 32'h0aaa_0bbb);
    join
    wait_tracking_idle();
    begin
      logic [63:0] written_first = updated_record({32'h0aaa_0bbb, shadow[user][31:0]}, 16'h0100, 16'h0100, 16'h0100);
      logic [63:0] updated_first = updated_record(shadow[user], 16'h0100, 16'h0100, 16'h0100);
      logic [63:0] record;
      updated_first[63:32] = 32'h0aaa_0bbb;
      read_record(user, record);
      checks++;
      if (record !== written_first && record !== updated_first)
        fail($sformatf("register write lost against a tracking update: %h", record));
      shadow[user] = record;
    end
  endtask

  // core reset alone
  task automatic test_core_reset();
    logic [31:0] value;
    realtime ready_time;
    realtime ack_time;
    int user = 1030;
    write_record(user, 64'h0f0f_0f0f_f0f0_f0f0);
    fork
      begin
        read_register(record_address(user, 1'b0), value);
        ack_time = $realtime;
      end
      begin
        repeat (4) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (20) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(posedge core_ready);
        ready_time = $realtime;
      end
    join
    expect_equal(64'(value), 64'h0, "access across rst_core_n returns the cleared record");
    checks++;
    if (ack_time < ready_time)
      fail("access acknowledged before the clear ended");
    expect_register(ADDR_FORMAT + 16'd3, 32'h0102_1a93, "configuration survives rst_core_n");
    expect_register(ADDR_ABORT_COUNT, 32'd0, "ABORT_COUNT after rst_core_n");

    // an access in the first cycle after the reset ends waits for the clear
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    write_register(record_address(2000, 1'b1), 32'h1357_9bdf);
    expect_record(2000, 64'h1357_9bdf_0000_0000, "record written in the first cycle after rst_core_n");
    expect_record(user, 64'h0, "record after the clear");
  endtask

  // configuration reset alone
  task automatic test_cfg_reset();
    logic [31:0] value;
    int user = 300;
    int acks = 0;
    write_record(user, 64'h0123_4567_89ab_cdef);

    // an access in flight is abandoned: the host drops it in the reset
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_write = 1'b1;
    cfg_addr = record_address(user, 1'b0);
    cfg_wdata = 32'hdead_0001;
    cfg_req = 1'b1;
    repeat (3) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (6) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
    expect_register(ADDR_CONTROL, 32'h0, "first access after rst_cfg_n");
    expect_register(ADDR_FORMAT + 16'd3, 32'h0, "FORMAT after rst_cfg_n");
    wait_core_ready();
    expect_record(user, 64'h0, "record after rst_cfg_n");

    // an access whose request stays up through the reset is not served
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_write = 1'b1;
    cfg_addr = ADDR_CONTROL;
    cfg_wdata = 32'h1;
    cfg_req = 1'b1;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    repeat (30) begin
      @(posedge clk_cfg);
      if (cfg_ack)
        acks++;
    end
    checks++;
    if (acks != 0)
      fail("request held through rst_cfg_n was acknowledged");
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    @(posedge clk_cfg);
    expect_register(ADDR_CONTROL, 32'h0, "abandoned CONTROL write has no effect");
    write_register(ADDR_FORMAT + 16'd9, 32'h0003_2211);
    expect_register(ADDR_FORMAT + 16'd9, 32'h0003_2211, "configuration written again after rst_cfg_n");
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    release_resets();
    check_known();
    test_registers();
    test_records();
    set_gains(32'h0800_1000, 32'h0200_f000);
    run_updates(3, 1'b0);
    set_gains(32'h7fff_8000, 32'h8000_7fff);
    run_updates(1, 1'b1);
    set_gains(32'hf123_0e45, 32'h0011_0fff);
    run_updates(2, 1'b0);
    test_pending_hold();
    test_core_reset();
    set_gains(32'h0800_1000, 32'h0200_f000);
    run_updates(1, 1'b0);
    test_cfg_reset();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #(5ms);
    fail("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
