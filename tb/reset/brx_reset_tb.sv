`timescale 1ns/1ps

module brx_reset_tb;

  // clocks as in the top-level testbench
  localparam real CORE_PERIOD = 8.333;
  localparam real CHN_PERIOD = 10.416;
  localparam real CFG_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;

  // sequence lengths and limits
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int TAIL_CYCLES = 16;
  localparam int ACCESS_LIMIT = 400;
  localparam int STATUS_POLLS = 400;
  localparam int READY_LIMIT = 200;
  localparam int WORD_LIMIT = 8000;
  localparam real WATCHDOG_NS = 40000.0;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_BURST_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_GAIN_TRACK0 = 16'h0008;
  localparam logic [15:0] ADDR_GAIN_TRACK1 = 16'h0009;
  localparam logic [15:0] ADDR_FORMAT = 16'h0020;
  localparam logic [15:0] ADDR_TRAIN = 16'h0040;
  localparam logic [15:0] ADDR_RECORD = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4252_5801;
  localparam logic [31:0] STATUS_ENABLE = 32'h1;
  localparam logic [31:0] STATUS_CORE_READY = 32'h4;
  localparam logic [31:0] STATUS_DRAINED = 32'h8;

  // Four bursts from users 5 to 8 in slot 0 are sent back to back, which loads both buffers of
  // channels 0 and 1. The format gives 32 pi/4-QPSK symbols with the training at symbol 3, so a
  // burst leaves as four soft-value words.
  localparam int BURSTS = 4;
  localparam int FIRST_USER = 5;
  localparam int BURST_SYMBOLS = 32;
  localparam int BURST_WORDS = 4;
  localparam logic [31:0] BURST_FORMAT = 32'h0000_031f;
  localparam logic [31:0] TRAIN_CORE = 32'h78cc_b400;
  localparam logic [31:0] GAINS0 = 32'h1000_1000;
  localparam logic [31:0] GAINS1 = 32'h1000_f000;
  localparam logic [15:0] SYMBOL_LEVEL = 16'd8192;

  localparam int CHANNELS = 4;
  localparam int CONTROLS = 3 + 5 * CHANNELS;
  localparam int DATA_GROUPS = 3 + 6 * CHANNELS;

  logic clk_core = 1'b0;
  logic clk_chn = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  // the reset pins are unknown until the first drive, like every register behind them
  logic rst_core_n = 1'bx;
  logic rst_chn_n = 1'bx;
  logic rst_cfg_n = 1'bx;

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

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  brx dut (
    .clk_core(clk_core),
    .clk_chn(clk_chn),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // partition ports, read at the instances; soft_last marks a word, so it is judged with soft_tag
  // while soft_valid is 1
  wire [CHANNELS-1:0] burst_ready = {dut.u_channel3.burst_ready, dut.u_channel2.burst_ready,
                                     dut.u_channel1.burst_ready, dut.u_channel0.burst_ready};
  wire [CHANNELS-1:0] soft_valid = {dut.u_channel3.soft_valid, dut.u_channel2.soft_valid,
                                    dut.u_channel1.soft_valid, dut.u_channel0.soft_valid};
  wire [CHANNELS-1:0] soft_last = {dut.u_channel3.soft_last, dut.u_channel2.soft_last,
                                   dut.u_channel1.soft_last, dut.u_channel0.soft_last};
  wire [CHANNELS-1:0] meas_valid = {dut.u_channel3.meas_valid, dut.u_channel2.meas_valid,
                                    dut.u_channel1.meas_valid, dut.u_channel0.meas_valid};
  wire [CHANNELS-1:0] status_free = {dut.u_channel3.status_free, dut.u_channel2.status_free,
                                     dut.u_channel1.status_free, dut.u_channel0.status_free};
  wire [CHANNELS-1:0] status_busy = {dut.u_channel3.status_busy, dut.u_channel2.status_busy,
                                     dut.u_channel1.status_busy, dut.u_channel0.status_busy};
  wire [CHANNELS-1:0][63:0] soft_data = {dut.u_channel3.soft_data, dut.u_channel2.soft_data,
                                         dut.u_channel1.soft_data, dut.u_channel0.soft_data};
  wire [CHANNELS-1:0][15:0] soft_tag = {dut.u_channel3.soft_tag, dut.u_channel2.soft_tag,
                                        dut.u_channel1.soft_tag, dut.u_channel0.soft_tag};
  wire [CHANNELS-1:0][15:0] meas_tag = {dut.u_channel3.meas_tag, dut.u_channel2.meas_tag,
                                        dut.u_channel1.meas_tag, dut.u_channel0.meas_tag};
  wire [CHANNELS-1:0][15:0] meas_timing = {dut.u_channel3.meas_timing, dut.u_channel2.meas_timing,
                                           dut.u_channel1.meas_timing, dut.u_channel0.meas_timing};
  wire [CHANNELS-1:0][15:0] meas_freq = {dut.u_channel3.meas_freq, dut.u_channel2.meas_freq,
                                         dut.u_channel1.meas_freq, dut.u_channel0.meas_freq};
  wire [CHANNELS-1:0][15:0] meas_power = {dut.u_channel3.meas_power, dut.u_channel2.meas_power,
                                          dut.u_channel1.meas_power, dut.u_channel0.meas_power};

  // control outputs: 0 in_ready (clk_chn), 1 cfg_ack (clk_cfg), the rest on clk_core
  wire [CONTROLS-1:0] control = {status_busy, status_free, meas_valid, soft_valid, burst_ready,
                                 out_valid, cfg_ack, in_ready};
  string control_name [CONTROLS];
  int control_samples [CONTROLS];
  int control_unknown [CONTROLS];
  real control_first [CONTROLS];
  logic [CONTROLS-1:0] control_in_reset;

  // data outputs and the valid that qualifies each
  logic [63:0] data_value [DATA_GROUPS];
  logic data_valid [DATA_GROUPS];
  string data_name [DATA_GROUPS];
  string data_qualifier [DATA_GROUPS];
  int data_valid_samples [DATA_GROUPS];
  int data_valid_unknown [DATA_GROUPS];
  int data_idle_samples [DATA_GROUPS];
  int data_idle_unknown [DATA_GROUPS];
  real data_first [DATA_GROUPS];

  int scan_samples = 0;
  int scan_unknown = 0;

  string skip_reset = "";
  string phase = "start";
  bit judging = 1'b0;
  int error_count = 0;
  int access_count = 0;
  int words_out = 0;
  bit stuck = 1'b0;

  function automatic string time_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %s: %s", time_text(), text);
  endfunction

  // clocks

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
    #3.7;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // names

  initial begin
    control_name[0] = "in_ready";
    control_name[1] = "cfg_ack";
    control_name[2] = "out_valid";
    for (int k = 0; k < CHANNELS; k++) begin
      control_name[3 + k] = $sformatf("u_channel%0d.burst_ready", k);
      control_name[3 + CHANNELS + k] = $sformatf("u_channel%0d.soft_valid", k);
      control_name[3 + 2 * CHANNELS + k] = $sformatf("u_channel%0d.meas_valid", k);
      control_name[3 + 3 * CHANNELS + k] = $sformatf("u_channel%0d.status_free", k);
      control_name[3 + 4 * CHANNELS + k] = $sformatf("u_channel%0d.status_busy", k);
    end
    data_name[0] = "out_soft";
    data_qualifier[0] = "out_valid";
    data_name[1] = "out_tag";
    data_qualifier[1] = "out_valid";
    data_name[2] = "cfg_rdata";
    data_qualifier[2] = "cfg_ack";
    for (int k = 0; k < CHANNELS; k++) begin
      data_name[3 + 6 * k] = $sformatf("u_channel%0d.soft_data", k);
      data_name[4 + 6 * k] = $sformatf("u_channel%0d.soft_tag+soft_last", k);
      data_name[5 + 6 * k] = $sformatf("u_channel%0d.meas_tag", k);
      data_name[6 + 6 * k] = $sformatf("u_channel%0d.meas_timing", k);
      data_name[7 + 6 * k] = $sformatf("u_channel%0d.meas_freq", k);
      data_name[8 + 6 * k] = $sformatf("u_channel%0d.meas_power", k);
      data_qualifier[3 + 6 * k] = $sformatf("u_channel%0d.soft_valid", k);
      data_qualifier[4 + 6 * k] = $sformatf("u_channel%0d.soft_valid", k);
      for (int m = 5; m <= 8; m++)
        data_qualifier[m + 6 * k] = $sformatf("u_channel%0d.meas_valid", k);
    end
    for (int n = 0; n < CONTROLS; n++) begin
      control_samples[n] = 0;
      control_unknown[n] = 0;
    end
    for (int n = 0; n < DATA_GROUPS; n++) begin
      data_valid_samples[n] = 0;
      data_valid_unknown[n] = 0;
      data_idle_samples[n] = 0;
      data_idle_unknown[n] = 0;
    end
  end

  always_comb begin
    data_value[0] = out_soft;
    data_valid[0] = out_valid;
    data_value[1] = {48'd0, out_tag};
    data_valid[1] = out_valid;
    data_value[2] = {32'd0, cfg_rdata};
    data_valid[2] = cfg_ack;
    for (int k = 0; k < CHANNELS; k++) begin
      data_value[3 + 6 * k] = soft_data[k];
      data_value[4 + 6 * k] = {47'd0, soft_last[k], soft_tag[k]};
      data_value[5 + 6 * k] = {48'd0, meas_tag[k]};
      data_value[6 + 6 * k] = {48'd0, meas_timing[k]};
      data_value[7 + 6 * k] = {48'd0, meas_freq[k]};
      data_value[8 + 6 * k] = {48'd0, meas_power[k]};
      data_valid[3 + 6 * k] = soft_valid[k];
      data_valid[4 + 6 * k] = soft_valid[k];
      for (int m = 5; m <= 8; m++)
        data_valid[m + 6 * k] = meas_valid[k];
    end
  end

  // monitors sample in mid-cycle of the output's own clock

  function automatic void judge_control(int n);
    control_samples[n]++;
    if ($isunknown(control[n])) begin
      if (control_unknown[n] == 0) begin
        control_first[n] = $realtime;
        fail($sformatf("%s is %b in phase %s", control_name[n], control[n], phase));
      end
      control_unknown[n]++;
    end
  endfunction

  function automatic void judge_data(int n);
    if (data_valid[n] === 1'b1) begin
      data_valid_samples[n]++;
      if ($isunknown(data_value[n])) begin
        if (data_valid_unknown[n] == 0) begin
          data_first[n] = $realtime;
          fail($sformatf("%s is %h while %s is 1, in phase %s", data_name[n], data_value[n], data_qualifier[n], phase));
        end
        data_valid_unknown[n]++;
      end
    end else begin
      data_idle_samples[n]++;
      if ($isunknown(data_value[n]))
        data_idle_unknown[n]++;
    end
  endfunction

  always @(negedge clk_chn)
    if (judging)
      judge_control(0);

  always @(negedge clk_cfg)
    if (judging) begin
      judge_control(1);
      judge_data(2);
    end

  always @(negedge clk_core)
    if (judging) begin
      for (int n = 2; n < CONTROLS; n++)
        judge_control(n);
      judge_data(0);
      judge_data(1);
      for (int n = 3; n < DATA_GROUPS; n++)
        judge_data(n);
    end

  always @(negedge scan_clk)
    if (judging) begin
      scan_samples++;
      if ($isunknown(scan_out))
        scan_unknown++;
    end

  // register port

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int cycles = 0;
    rdata = 'x;
    if (stuck)
      return;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    rdata = cfg_rdata;
    access_count++;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for the %s of %04h within %0d clk_cfg cycles", write ? "write" : "read", address,
                     ACCESS_LIMIT));
      stuck = 1'b1;
    end
    if (address != ADDR_STATUS || write)
      $display("ACCESS %s %04h data %h after %0d clk_cfg cycles", write ? "write" : "read", address,
               write ? wdata : rdata, cycles);
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(negedge clk_cfg);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_known(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
    if (!stuck && $isunknown(value))
      fail($sformatf("%04h reads %h", address, value));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (!stuck && value !== expected)
      fail($sformatf("%04h reads %h, expected %h", address, value, expected));
  endtask

  task automatic poll_status(input logic [31:0] mask, input string what);
    logic [31:0] status = '0;
    int polls = 0;
    while ((status & mask) !== mask && polls < STATUS_POLLS && !stuck) begin
      register_access(1'b0, ADDR_STATUS, '0, status);
      polls++;
    end
    if (stuck)
      return;
    $display("STATUS %h after %0d reads", status, polls);
    if ((status & mask) !== mask) begin
      fail($sformatf("%s not seen in STATUS after %0d reads", what, polls));
      stuck = 1'b1;
    end
  endtask

  // random symbols, two samples a symbol

  function automatic logic [15:0] burst_tag(int burst);
    return 16'((FIRST_USER + burst) << 5);
  endfunction

  task automatic send_bursts();
    logic [15:0] lfsr = 16'hace1;
    int cycles = 0;
    while (in_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(posedge clk_chn);
      cycles++;
    end
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready is %b %0d clk_chn cycles after the enable bit was set", in_ready, cycles));
      stuck = 1'b1;
      return;
    end
    #(DRIVE_DELAY);
    for (int n = 0; n < 2 * BURST_SYMBOLS * BURSTS && !stuck; n++) begin
      if (n % 2 == 0)
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      in_i = lfsr[0] ? -SYMBOL_LEVEL : SYMBOL_LEVEL;
      in_q = lfsr[1] ? -SYMBOL_LEVEL : SYMBOL_LEVEL;
      in_tag = burst_tag(n / (2 * BURST_SYMBOLS));
      in_valid = 1'b1;
      cycles = 0;
      do begin
        @(posedge clk_chn);
        cycles++;
      end while (in_ready !== 1'b1 && cycles < READY_LIMIT);
      if (in_ready !== 1'b1) begin
        fail($sformatf("sample %0d not taken within %0d clk_chn cycles", n, READY_LIMIT));
        stuck = 1'b1;
        break;
      end
      #(DRIVE_DELAY);
    end
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_tag = '0;
  endtask

  always @(negedge clk_core)
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words_out++;
      if ($isunknown(out_tag) || out_tag[4:0] != 5'd0 || out_tag[15:5] < FIRST_USER
          || out_tag[15:5] >= FIRST_USER + BURSTS)
        fail($sformatf("word %0d carries tag %h, which no burst had", words_out, out_tag));
    end

  task automatic wait_words();
    int cycles = 0;
    while (words_out < BURSTS * BURST_WORDS && cycles < WORD_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    $display("WORDS %0d of %0d out after %0d clk_core cycles", words_out, BURSTS * BURST_WORDS, cycles);
    if (words_out != BURSTS * BURST_WORDS) begin
      fail($sformatf("%0d of %0d soft-value words out", words_out, BURSTS * BURST_WORDS));
      stuck = 1'b1;
    end
  endtask

  // report

  task automatic report();
    int control_fails = 0;
    int data_fails = 0;
    for (int n = 0; n < CONTROLS; n++) begin
      $display("CONTROL %-24s samples %6d unknown %6d in_reset %b at_end %b%s", control_name[n],
               control_samples[n], control_unknown[n], control_in_reset[n], control[n],
               control_unknown[n] > 0 ? $sformatf(" first %0.1f ns", control_first[n]) : "");
      if (control_unknown[n] > 0 || control_samples[n] == 0)
        control_fails++;
    end
    for (int n = 0; n < DATA_GROUPS; n++) begin
      $display("DATA %-24s valid %-24s valid_samples %6d unknown_valid %6d idle_samples %6d unknown_idle %6d%s",
               data_name[n], data_qualifier[n], data_valid_samples[n], data_valid_unknown[n], data_idle_samples[n],
               data_idle_unknown[n], data_valid_unknown[n] > 0 ? $sformatf(" first %0.1f ns", data_first[n]) : "");
      if (data_valid_unknown[n] > 0)
        data_fails++;
    end
    $display("TEST scan_out samples %0d unknown %0d at_end %b", scan_samples, scan_unknown, scan_out);
    $display("SUMMARY control_outputs %0d unknown_control %0d data_outputs %0d unknown_data %0d accesses %0d words %0d errors %0d",
             CONTROLS, control_fails, DATA_GROUPS, data_fails, access_count, words_out, error_count);
    if (error_count == 0 && control_fails == 0 && data_fails == 0 && !stuck)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
  endtask

  // sequence

  initial begin : sequencer
    logic [31:0] value;
    if (!$value$plusargs("skip_reset=%s", skip_reset))
      skip_reset = "";

    // every reset is asserted by an edge from unknown; a skipped one goes inactive instead
    #(DRIVE_DELAY);
    phase = "reset";
    rst_chn_n = skip_reset == "chn" ? 1'b1 : 1'b0;
    rst_core_n = skip_reset == "core" ? 1'b1 : 1'b0;
    rst_cfg_n = skip_reset == "cfg" ? 1'b1 : 1'b0;
    if (skip_reset != "")
      $display("NOTE rst_%s_n is never asserted", skip_reset);

    // resets taken across domains pass two synchronizer stages before the outputs are judged
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    judging = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_cfg);
    control_in_reset = control;

    phase = "release";
    @(negedge clk_chn);
    rst_chn_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);

    phase = "clear";
    expect_read(ADDR_ID, ID_VALUE);
    poll_status(STATUS_CORE_READY, "core_ready");

    phase = "registers";
    expect_read(ADDR_ABORT_COUNT, 32'd0);
    expect_read(ADDR_BURST_COUNT, 32'd0);
    expect_read(ADDR_RECORD, 32'd0);
    expect_read(ADDR_RECORD + 16'h0fff, 32'd0);
    write_register(ADDR_FORMAT, BURST_FORMAT);
    write_register(ADDR_TRAIN, TRAIN_CORE);
    write_register(ADDR_GAIN_TRACK0, GAINS0);
    write_register(ADDR_GAIN_TRACK1, GAINS1);
    write_register(ADDR_CONTROL, 32'h1);
    expect_read(ADDR_STATUS, STATUS_ENABLE | STATUS_CORE_READY);

    phase = "traffic";
    if (!stuck)
      send_bursts();
    if (!stuck)
      wait_words();

    // the measurement reaches the user record before the core reports drained
    phase = "update";
    expect_read(ADDR_BURST_COUNT, 32'(BURSTS));
    write_register(ADDR_CONTROL, 32'h0);
    poll_status(STATUS_CORE_READY | STATUS_DRAINED, "drained");
    for (int b = 0; b < BURSTS; b++) begin
      read_known(ADDR_RECORD + 16'(2 * (FIRST_USER + b)), value);
      read_known(ADDR_RECORD + 16'(2 * (FIRST_USER + b) + 1), value);
    end
    expect_read(ADDR_ABORT_COUNT, 32'd0);

    phase = "end";
    repeat (TAIL_CYCLES) @(posedge clk_cfg);
    report();
    $finish;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the sequence is still running");
    stuck = 1'b1;
    report();
    $finish;
  end

endmodule
