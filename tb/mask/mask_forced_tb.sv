`timescale 1ns/1ps

module mask_forced_tb;

  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_BURST_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_CHANNEL_MASK = 16'h0005;
  localparam logic [15:0] ADDR_RECORD = 16'h1000;
  localparam logic [31:0] STATUS_CORE_READY = 32'h4;
  localparam logic [31:0] STATUS_DRAINED = 32'h8;

  localparam int MAX_CONFIG = 1024;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_BURSTS = 256;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_PRINTED = 20;
  localparam int ACK_LIMIT = 4000;
  localparam int POLL_LIMIT = 4000;
  localparam real CORE_PERIOD = 8.333;
  localparam real CHN_PERIOD = 10.416;
  localparam real CFG_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;

  logic clk_core = 1'b0;
  logic clk_chn = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_chn_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [15:0] in_tag = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_soft;
  logic [15:0] out_tag;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [23:0] scan_out;

  brx dut (
    .clk_core(clk_core),
    .clk_chn(clk_chn),
    .clk_cfg(clk_cfg),
    .scan_clk(1'b0),
    .rst_core_n(rst_core_n),
    .rst_chn_n(rst_chn_n),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_soft(out_soft),
    .out_tag(out_tag),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // the stuck channel, the gate enables and the partitions' clocks
  int stuck = 2;
  int mask = -1;
  wire [3:0] gate_enable = `MASK_GATE_ENABLES;
  wire [3:0] channel_clock = {dut.u_channel3.clk_core, dut.u_channel2.clk_core, dut.u_channel1.clk_core,
                              dut.u_channel0.clk_core};
  wire stuck_clock = channel_clock[stuck];

  logic [31:0] sizes [9];
  logic [47:0] config_entry [MAX_CONFIG];
  logic [63:0] sample_entry [MAX_SAMPLES];
  logic [31:0] burst_entry [MAX_BURSTS];
  logic [63:0] soft_entry [MAX_WORDS];
  logic [79:0] record_entry [MAX_RECORDS];
  int offset_of [int];
  int words_of [int];
  bit done_of [int];

  int error_count = 0;
  int bursts_done = 0;
  int open_tag = -1;
  int position = 0;
  bit watching = 1'b0;
  int gate_cycles = 0;
  int clock_edges = 0;
  bit driver_done = 1'b0;
  real first_time = 0.0;
  real last_time = 0.0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("gate enable of channel %0d high in %0d clk_core cycles, %0d clock edges at the channel", stuck,
             gate_cycles, clock_edges);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // clocks and watchdog

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(CHN_PERIOD / 2.0) clk_chn = ~clk_chn;
  end

  initial begin
    #2.9;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  initial begin
    #3000000.0;
    fail($sformatf("watchdog: %0d of %0d bursts out", bursts_done, int'(sizes[2])));
    finish_run();
  end

  // register port

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles = 0;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < ACK_LIMIT);
    read_data = cfg_rdata;
    if (!cfg_ack) begin
      fail($sformatf("no acknowledge for the %s of %04h in %0d clk_cfg cycles", write ? "write" : "read", address,
                     ACK_LIMIT));
      finish_run();
    end
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic poll_status(input logic [31:0] flag, input string what);
    logic [31:0] status = '0;
    int polls = 0;
    while (!(status & flag) && polls < POLL_LIMIT) begin
      access(1'b0, ADDR_STATUS, '0, status);
      polls++;
    end
    if (!(status & flag))
      fail($sformatf("STATUS never showed %s", what));
  endtask

  // The stuck channel offers a word, a measurement and work from reset on, as a channel that failed at
  // chip test would.
  task automatic make_stuck();
    case (stuck)
      0: begin
        force dut.u_channel0.status_busy = 1'b1;
        force dut.u_channel0.soft_valid = 1'b1;
        force dut.u_channel0.meas_valid = 1'b1;
      end
      1: begin
        force dut.u_channel1.status_busy = 1'b1;
        force dut.u_channel1.soft_valid = 1'b1;
        force dut.u_channel1.meas_valid = 1'b1;
      end
      2: begin
        force dut.u_channel2.status_busy = 1'b1;
        force dut.u_channel2.soft_valid = 1'b1;
        force dut.u_channel2.meas_valid = 1'b1;
      end
      default: begin
        force dut.u_channel3.status_busy = 1'b1;
        force dut.u_channel3.soft_valid = 1'b1;
        force dut.u_channel3.meas_valid = 1'b1;
      end
    endcase
  endtask

  // output scoreboard, by tag

  always @(posedge clk_core)
    if (watching && out_valid && out_ready) begin
      if (open_tag < 0) begin
        if (!offset_of.exists(int'(out_tag)) || done_of[int'(out_tag)]) begin
          fail($sformatf("unexpected word with tag %04h: %016h", out_tag, out_soft));
        end else begin
          open_tag = int'(out_tag);
          position = 0;
        end
      end
      if (open_tag >= 0) begin
        if (int'(out_tag) != open_tag)
          fail($sformatf("word of tag %04h inside burst %04h", out_tag, open_tag));
        else if (out_soft !== soft_entry[offset_of[open_tag] + position])
          fail($sformatf("burst %04h word %0d: got %016h, expected %016h", open_tag, position, out_soft,
                         soft_entry[offset_of[open_tag] + position]));
        position++;
        if (position == words_of[open_tag]) begin
          done_of[open_tag] = 1'b1;
          bursts_done++;
          open_tag = -1;
        end
      end
    end

  // the gate of the masked channel, from the acknowledge of the mask write

  always @(posedge clk_core)
    if (watching && gate_enable[stuck] !== 1'b0) begin
      gate_cycles++;
      if (gate_cycles <= 3)
        fail($sformatf("gate enable of masked channel %0d is %b", stuck, gate_enable[stuck]));
    end

  always @(posedge stuck_clock)
    if (watching)
      clock_edges++;

  // sustained traffic, one sample a clk_chn cycle whenever the block takes it

  task automatic drive_samples(input int count);
    @(posedge clk_chn);
    #(DRIVE_DELAY);
    for (int n = 0; n < count; n++) begin
      in_i = sample_entry[n][15:0];
      in_q = sample_entry[n][31:16];
      in_tag = sample_entry[n][47:32];
      in_valid = 1'b1;
      do
        @(posedge clk_chn);
      while (!in_ready);
      if (n == 0)
        first_time = $realtime;
      last_time = $realtime;
      #(DRIVE_DELAY);
    end
    in_valid = 1'b0;
    driver_done = 1'b1;
  endtask

  initial begin
    string folder = "tests/cases/workload/";
    int offset = 0;
    real stopped;
    real symbols;

    void'($value$plusargs("channel=%d", stuck));
    if (!$value$plusargs("mask=%d", mask))
      mask = 1 << stuck;
    $readmemh({folder, "sizes.hex"}, sizes);
    $readmemh({folder, "config.hex"}, config_entry, 0, int'(sizes[0]) - 1);
    $readmemh({folder, "samples.hex"}, sample_entry, 0, int'(sizes[1]) - 1);
    $readmemh({folder, "bursts.hex"}, burst_entry, 0, int'(sizes[2]) - 1);
    $readmemh({folder, "soft.hex"}, soft_entry, 0, int'(sizes[3]) - 1);
    $readmemh({folder, "records.hex"}, record_entry, 0, int'(sizes[4]) - 1);
    for (int b = 0; b < int'(sizes[2]); b++) begin
      offset_of[int'(burst_entry[b][15:0])] = offset;
      words_of[int'(burst_entry[b][15:0])] = int'(burst_entry[b][23:16]);
      done_of[int'(burst_entry[b][15:0])] = 1'b0;
      offset += int'(burst_entry[b][23:16]);
    end

    // reset, with the channel stuck from the start
    make_stuck();
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    rst_chn_n = 1'b0;
    rst_cfg_n = 1'b0;
    #200.0;
    @(negedge clk_chn);
    rst_chn_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    poll_status(STATUS_CORE_READY, "core_ready after reset");

    // The mask goes first, because every configuration write waits for drained, which the stuck
    // channel holds low until it is masked.
    write_register(ADDR_CHANNEL_MASK, 32'(mask));
    watching = 1'b1;
    $display("CHANNEL_MASK %0h acknowledged at %0.1f ns with channel %0d stuck", mask, $realtime, stuck);
    expect_register(ADDR_CHANNEL_MASK, 32'(mask), "CHANNEL_MASK");
    for (int k = 0; k < int'(sizes[0]); k++)
      if (config_entry[k][47:32] != ADDR_CONTROL)
        write_register(config_entry[k][47:32], config_entry[k][31:0]);
    write_register(ADDR_CONTROL, 32'h1);
    drive_samples(int'(sizes[1]));
    stopped = $realtime;
    while (bursts_done < int'(sizes[2]) && $realtime - stopped < 400000.0)
      @(posedge clk_core);
    if (bursts_done < int'(sizes[2]))
      fail($sformatf("%0d of %0d bursts left", bursts_done, int'(sizes[2])));
    symbols = real'(sizes[1]) / 2.0;
    $display("%0d bursts out, %0.3f Msym/s taken", bursts_done, 1000.0 * symbols / (last_time - first_time + CHN_PERIOD));

    // the stuck channel neither holds drained low nor gives the tracking unit a measurement
    write_register(ADDR_CONTROL, '0);
    poll_status(STATUS_DRAINED, "drained with the stuck channel masked");
    expect_register(ADDR_ABORT_COUNT, '0, "ABORT_COUNT");
    expect_register(ADDR_BURST_COUNT, sizes[2], "BURST_COUNT");
    for (int r = 0; r < int'(sizes[4]); r++) begin
      automatic int user = int'(record_entry[r][74:64]);
      expect_register(ADDR_RECORD + 16'(2 * user), record_entry[r][31:0], $sformatf("RECORD_LO of user %0d", user));
      expect_register(ADDR_RECORD + 16'(2 * user + 1), record_entry[r][63:32], $sformatf("RECORD_HI of user %0d", user));
    end
    finish_run();
  end

endmodule
