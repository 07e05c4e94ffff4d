`timescale 1ns/1ps

module trellis_tb;
  import brx_pkg::*;

  localparam int CYCLES = (16 + ACS_UNITS - 1) / ACS_UNITS;

  // start to done is CYCLES a step plus this
  localparam int LATENCY = 24;

  real period_ns = 8.333;
  int errors = 0;
  int runs = 0;
  bit dump = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        modulation = MOD_PI4QPSK;
  logic [7:0]  length_m1 = '0;
  logic        odd_burst = 1'b0;
  cplx16_t     tap0 = '0;
  cplx16_t     tap1 = '0;
  cplx16_t     tap2 = '0;
  logic        busy;
  logic        done;
  logic [3:0]  best_state;
  logic        symbol_read;
  logic [7:0]  symbol_address;
  cplx16_t     symbol_data;
  logic        survivor_write;
  logic [7:0]  survivor_address;
  logic [31:0] survivor_data;

  trellis dut (
    .clk,
    .rst_n,
    .start,
    .modulation,
    .length_m1,
    .odd_burst,
    .tap0,
    .tap1,
    .tap2,
    .busy,
    .done,
    .best_state,
    .symbol_read,
    .symbol_address,
    .symbol_data,
    .survivor_write,
    .survivor_address,
    .survivor_data
  );

  always #(period_ns / 2.0) clk = ~clk;

  // burst buffer: registered read, data two cycles after the request, noise otherwise
  cplx16_t symbol_memory [256];
  cplx16_t read_stage;
  logic    read_pending = 1'b0;

  always @(posedge clk) begin
    read_pending <= symbol_read;
    read_stage <= symbol_memory[symbol_address];
    symbol_data <= read_pending ? read_stage : cplx16_t'($urandom);
  end

  // survivor RAM
  logic [31:0] survivor_memory [256];

  always @(posedge clk)
    if (survivor_write)
      survivor_memory[survivor_address] <= survivor_data;

  // reference results
  logic [31:0] expected_word [256];
  logic [3:0]  expected_best;

  // report the first few failures of a run only
  int run_errors = 0;

  function automatic void fail(input string message);
    errors++;
    run_errors++;
    if (run_errors <= 4)
      $display("BENCH FAIL run %0d: %s", runs, message);
  endfunction

  function automatic logic [15:0] random_value(input int style);
    case (style)
      0: return 16'($urandom);
      1: begin
        logic [1:0] pick;
        pick = 2'($urandom);
        return pick == 0 ? 16'h8000 : pick == 1 ? 16'h7fff : pick == 2 ? 16'h8001 : 16'h0000;
      end
      default: return 16'($signed(16'($urandom)) >>> style);
    endcase
  endfunction

  function automatic void compute_reference(input logic gmsk, input int length, input cplx16_t h0,
                                            input cplx16_t h1, input cplx16_t h2);
    cplx16_t     g [5];
    logic [13:0] metric [16];
    logic [13:0] next_metric [16];
    int          count;
    count = gmsk ? 2 : 4;
    for (int i = 0; i < 5; i++)
      g[i] = gmsk_coefficient(h0, h1, h2, i);
    for (int s = 0; s < 16; s++)
      metric[s] = '0;
    for (int k = 0; k < length; k++) begin
      logic [31:0] word;
      word = '0;
      for (int s = 0; s < 16; s++) begin
        logic [3:0]  state;
        logic [13:0] candidate [4];
        int          winner;
        state = 4'(s);
        for (int x = 0; x < count; x++) begin
          int      from;
          cplx16_t value;
          if (gmsk) begin
            from = 2 * (s % 8) + x;
            value = expected_gmsk(g[0], g[1], g[2], g[3], g[4], {1'(x), state[0], state[1], state[2], state[3]});
          end else begin
            from = 4 * (s % 4) + x;
            value = expected_qpsk(h0, h1, h2, state[3:2], state[1:0], 2'(x));
          end
          candidate[x] = metric[from] + 14'(brx_pkg::branch_metric(symbol_memory[k], value));
        end
        winner = -1;
        for (int x = count - 1; x >= 0; x--) begin
          bit first;
          first = 1;
          for (int y = 0; y < count; y++) begin
            if (y < x && !metric_less(candidate[x], candidate[y]))
              first = 0;
            if (y > x && metric_less(candidate[y], candidate[x]))
              first = 0;
          end
          if (first)
            winner = x;
        end
        if (winner < 0) begin
          fail($sformatf("reference has no first minimum at step %0d state %0d", k, s));
          winner = 0;
        end
        next_metric[s] = candidate[winner];
        word[2*s +: 2] = 2'(winner);
      end
      metric = next_metric;
      expected_word[k] = word;
    end
    expected_best = 4'd0;
    for (int s = 1; s < 16; s++)
      if (metric_less(metric[s], metric[expected_best]))
        expected_best = 4'(s);
  endfunction

  // symbols of a random sequence through the channel, plus noise
  function automatic void channel_symbols(input logic gmsk, input int length, input int noise);
    cplx16_t g [5];
    logic [1:0] history [5];
    for (int i = 0; i < 5; i++) begin
      g[i] = gmsk_coefficient(tap0, tap1, tap2, i);
      history[i] = 2'($urandom);
    end
    for (int k = 0; k < length; k++) begin
      cplx16_t clean;
      for (int i = 4; i > 0; i--)
        history[i] = history[i-1];
      history[0] = 2'($urandom);
      if (gmsk)
        clean = expected_gmsk(g[0], g[1], g[2], g[3], g[4],
                              {history[4][0], history[3][0], history[2][0], history[1][0], history[0][0]});
      else
        clean = expected_qpsk(tap0, tap1, tap2, history[0], history[1], history[2]);
      symbol_memory[k].i = sat16(40'(clean.i) + 40'(int'($urandom_range(2 * noise, 0)) - noise));
      symbol_memory[k].q = sat16(40'(clean.q) + 40'(int'($urandom_range(2 * noise, 0)) - noise));
    end
  endfunction

  task automatic set_taps(input int style);
    tap0.i = random_value(style);
    tap0.q = random_value(style);
    tap1.i = random_value(style);
    tap1.q = random_value(style);
    tap2.i = random_value(style);
    tap2.q = random_value(style);
  endtask

  function automatic void print_dump(input int length);
    string line;
    line = $sformatf("DUMP %0d %0d %0d %08x %08x %08x %0d", modulation, length, odd_burst, tap0, tap1, tap2,
                     best_state);
    for (int k = 0; k < length; k++)
      line = {line, $sformatf(" %08x", symbol_memory[k])};
    for (int k = 0; k < length; k++)
      line = {line, $sformatf(" %08x", expected_word[k])};
    $display("%s", line);
  endfunction

  // one checked trellis: called and returning at a falling edge, start in the first cycle, returns in
  // the done cycle
  task automatic run(input logic gmsk, input int length, input logic odd);
    int cycle;
    int reads;
    int writes;
    runs++;
    run_errors = 0;
    compute_reference(gmsk, length, tap0, tap1, tap2);
    modulation = gmsk;
    length_m1 = 8'(length - 1);
    odd_burst = odd;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycle = 1;
    reads = 0;
    writes = 0;
    forever begin
      if (!busy)
        fail($sformatf("busy low in cycle %0d", cycle));
      if (symbol_read) begin
        if (reads >= length || symbol_address != 8'(reads))
          fail($sformatf("symbol read of %0d in cycle %0d, expected %0d of %0d", symbol_address, cycle, reads, length));
        reads++;
      end
      if (survivor_write) begin
        logic [7:0] address;
        address = odd ? 8'(255 - writes) : 8'(writes);
        if (writes >= length)
          fail($sformatf("survivor write %0d beyond length %0d", writes, length));
        else if (survivor_address != address)
          fail($sformatf("survivor write %0d at %0d, expected %0d", writes, survivor_address, address));
        else if (survivor_data != expected_word[writes])
          fail($sformatf("survivor word of step %0d is %08x, expected %08x", writes, survivor_data,
                         expected_word[writes]));
        writes++;
      end
      if (done)
        break;
      if (cycle > CYCLES * length + 2 * LATENCY) begin
        fail($sformatf("no done after %0d cycles", cycle));
        return;
      end
      @(negedge clk);
      cycle++;
    end
    if (cycle != CYCLES * length + LATENCY)
      fail($sformatf("done in cycle %0d, expected %0d", cycle, CYCLES * length + LATENCY));
    if (reads != length || writes != length)
      fail($sformatf("%0d symbol reads and %0d survivor writes for length %0d", reads, writes, length));
    if (best_state != expected_best)
      fail($sformatf("best state %0d, expected %0d", best_state, expected_best));
    for (int k = 0; k < length; k++)
      if (survivor_memory[odd ? 255 - k : k] != expected_word[k])
        fail($sformatf("survivor RAM word of step %0d differs", k));
    if (dump)
      print_dump(length);
  endtask

  // idle after a run: no done, not busy, best state held
  task automatic idle(input int count);
    logic [3:0] held;
    held = best_state;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (done || busy || best_state != held || survivor_write || symbol_read)
        fail("outputs move while idle");
    end
  endtask

  task automatic burst(input logic gmsk, input int length, input int tap_style, input int symbol_style,
                       input logic odd);
    set_taps(tap_style);
    if (symbol_style < 0)
      channel_symbols(gmsk, length, -symbol_style);
    else
      for (int k = 0; k < length; k++)
        symbol_memory[k] = {random_value(symbol_style), random_value(symbol_style)};
    run(gmsk, length, odd);
    idle(3);
  endtask

  initial begin
    int lengths [4] = '{1, 37, 61, 256};
    int seed;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("period %f ns", period_ns);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    dump = $test$plusargs("dump");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || symbol_read || survivor_write)
      fail("outputs active after reset");

    // bursts through moderate random channels with noise, and fully random ones
    for (int m = 0; m < 2; m++)
      for (int n = 0; n < 4; n++) begin
        burst(1'(m), lengths[n], 3, -2000, 1'(n % 2));
        burst(1'(m), lengths[n], 0, 0, 1'(n / 2));
      end

    // saturation: full-scale taps and symbols, sums and differences at their limits
    for (int m = 0; m < 2; m++)
      for (int n = 0; n < 4; n++) begin
        burst(1'(m), lengths[n], 1, 1, 1'(n % 2));
        burst(1'(m), lengths[n], 1, 0, 1'b0);
        burst(1'(m), lengths[n], 0, -30000, 1'b1);
      end

    // ties: zero taps, one tap only, every branch metric at its limit
    for (int m = 0; m < 2; m++) begin
      tap0 = '0;
      tap1 = '0;
      tap2 = '0;
      for (int k = 0; k < 256; k++)
        symbol_memory[k] = cplx16_t'($urandom);
      run(1'(m), 61, 1'b0);
      idle(2);
      tap1 = {random_value(4), random_value(4)};
      run(1'(m), 37, 1'b1);
      idle(2);
      tap0 = {16'sd4, -16'sd4};
      tap1 = '0;
      for (int k = 0; k < 256; k++)
        symbol_memory[k] = {random_value(1), random_value(1)};
      run(1'(m), 256, 1'b0);
      idle(2);
    end

    // back to back: the next start in the done cycle
    set_taps(3);
    channel_symbols(MOD_PI4QPSK, 61, 500);
    run(MOD_PI4QPSK, 61, 1'b0);
    set_taps(3);
    channel_symbols(MOD_GMSK, 37, 500);
    run(MOD_GMSK, 37, 1'b1);
    set_taps(0);
    channel_symbols(MOD_PI4QPSK, 1, 500);
    run(MOD_PI4QPSK, 1, 1'b1);
    idle(2);

    // restart at every phase of a step, around the last step end and in the scan, then a
    // checked burst
    for (int cut = 0; cut < CYCLES + 7; cut++) begin
      set_taps(0);
      channel_symbols(MOD_GMSK, 200, 3000);
      modulation = MOD_GMSK;
      length_m1 = 8'd36;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (cut < CYCLES ? 40 + cut : CYCLES * 37 + 2 + (cut - CYCLES) * (cut < CYCLES + 6 ? 1 : 2)) @(negedge clk);
      set_taps(3);
      channel_symbols(MOD_PI4QPSK, 37, 1000);
      run(MOD_PI4QPSK, 37, 1'(cut % 2));
      idle(2);
    end

    // reset in mid-burst
    set_taps(3);
    modulation = MOD_PI4QPSK;
    length_m1 = 8'd255;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (busy || done || symbol_read || survivor_write)
      fail("outputs active in reset");
    rst_n = 1'b1;
    @(negedge clk);
    burst(MOD_GMSK, 256, 3, -1000, 1'b1);

    // random lengths
    for (int i = 0; i < 6; i++)
      burst(1'($urandom), 1 + int'($urandom % 256), 3, -int'($urandom % 4000), 1'($urandom));

    $display("%0d runs, %0d errors", runs, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
