diff -ruN a/tb/brx_tb.sv b/tb/brx_tb.sv
--- a/tb/brx_tb.sv	2026-12-24 18:57:03.248533186 +0000
+++ b/tb/brx_tb.sv	2026-12-24 19:33:21.211956405 +0000
@@ -17,6 +17,7 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
   localparam logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
   localparam logic [15:0] ADDR_BURST_COUNT = 16'h0004;
+  localparam logic [15:0] ADDR_CHANNEL_MASK = 16'h0005;
   localparam logic [15:0] ADDR_GAIN_TRACK0 = 16'h0008;
   localparam logic [15:0] ADDR_GAIN_TRACK1 = 16'h0009;
   localparam logic [15:0] ADDR_FORMAT = 16'h0020;
@@ -60,6 +61,43 @@
   localparam int DONE = 2;
   localparam int CUT = 3;
 
+  // channel mask steps of mask.hex, taken before the sample that each names
+  localparam int MASK_STEPS = 32;
+  localparam int STEP_NONE = 0;
+  localparam int STEP_DRAINED = 1;
+  localparam int STEP_HELD = 2;
+  localparam int STEP_CUT = 3;
+  localparam int STEP_CUT_RETURN = 4;
+  localparam int STEP_MEASURE_RETURN = 5;
+  localparam logic [3:0] ALL_MASKED = 4'hf;
+
+  // A held step waits this long after the last sample of the burst before it, which has 256
+  // symbols. Its trellis alone takes 17.1 us, so the burst is then still in its channel.
+  localparam real HELD_WAIT_NS = 10000.0;
+  localparam real MASK_SETTLE_NS = 2000.0;
+  localparam int CUT_WORDS_AFTER = 2;
+
+  // A return step masks the channel of a burst while the channel hands over a word or its
+  // measurement, and then returns it. A hand-over takes one clk_core edge and a mask write reaches
+  // the core only from a clk_cfg edge, so the steps of a run spread their request edges over the word
+  // cycle, or over a window after the first word, until no gap is as long as a clk_core period.
+  localparam int REQUEST_CHOICES = 10;
+  localparam real MASKED_HOLD_NS = 200.0;
+  localparam real MEASURE_SETTLE_NS = 500.0;
+  localparam real RETURN_LIMIT_NS = 20000.0;
+
+  // The measurement of a 37-symbol burst is offered 150 ns after its first word enters the port
+  // register, and a mask write takes effect about 80 ns after the clk_cfg edge that sees the
+  // request, so the hand-over falls near 78 ns. The window leaves three clk_core cycles on each side.
+  localparam real MEASURE_FIRST_NS = 50.0;
+  localparam real MEASURE_LAST_NS = 110.0;
+
+  // three channels of 15 Msym/s
+  localparam int SEGMENT_BURSTS = 12;
+  localparam int SEGMENT_SKIPPED = 2;
+  localparam real THREE_CHANNEL_MIN = 42.75;
+  localparam real THREE_CHANNEL_MAX = 45.0;
+
   logic clk_core = 1'b0;
   logic clk_chn = 1'b0;
   logic clk_cfg = 1'b0;
@@ -130,6 +168,7 @@
   logic [63:0] soft_entry [MAX_WORDS];
   logic [79:0] record_entry [MAX_RECORDS];
   logic [31:0] event_entry [MAX_EVENTS];
+  logic [31:0] mask_entry [MASK_STEPS];
   int config_count = 0;
   int sample_count = 0;
   int burst_count = 0;
@@ -151,6 +190,9 @@
   int expect_words [MAX_BURSTS];
   int expect_offset [MAX_BURSTS];
   bit expect_optional [MAX_BURSTS];
+  bit expect_held [MAX_BURSTS];
+  bit expect_cut [MAX_BURSTS];
+  real done_time [MAX_BURSTS];
   int last_sample [MAX_BURSTS];
   int first_sample [MAX_BURSTS];
   int burst_state [MAX_BURSTS];
@@ -215,6 +257,29 @@
   logic [31:0] collision_lo = '0;
   logic [31:0] collision_hi = '0;
 
+  // channel mask as written, and the steps of the run by sample
+  logic [3:0] mask_value = '0;
+  bit mask_run = 1'b0;
+  int step_kind [int];
+  logic [3:0] step_mask [int];
+  int cut_burst = -1;
+  int cut_words_seen = 0;
+  bit cut_released = 1'b0;
+  bit mask_acknowledged = 1'b0;
+  real three_channel_lowest = 1000.0;
+
+  // return step timing
+  real cfg_edge_time = 0.0;
+  real request_edge_time = 0.0;
+  real load_time = 0.0;
+  logic [15:0] load_tag = '0;
+  event word_loaded;
+  bit port_valid = 1'b0;
+  bit port_taken = 1'b0;
+  real word_cycle = 0.0;
+  real cut_phases [$];
+  real measure_offsets [$];
+
   function automatic string time_text();
     return $sformatf("%0.1f ns", $realtime);
   endfunction
@@ -307,6 +372,7 @@
       test_name = "workload";
     case (test_name)
       "registers", "scan_mode": case_name = "mixed";
+      "mask_each": case_name = "workload";
       default: case_name = test_name;
     endcase
     folder = {"tests/cases/", case_name, "/"};
@@ -337,6 +403,14 @@
       $readmemh({folder, "records.hex"}, record_entry, 0, record_count - 1);
     if (event_count > 0)
       $readmemh({folder, "events.hex"}, event_entry, 0, event_count - 1);
+    if (case_name.substr(0, 4) == "mask_") begin
+      $readmemh({folder, "mask.hex"}, mask_entry);
+      for (int k = 0; k < MASK_STEPS; k++)
+        if (mask_entry[k][31:28] != 4'(STEP_NONE)) begin
+          step_kind[int'(mask_entry[k][23:0])] = int'(mask_entry[k][31:28]);
+          step_mask[int'(mask_entry[k][23:0])] = mask_entry[k][27:24];
+        end
+    end
     for (int k = 0; k < event_count; k++) begin
       int index = int'(event_entry[k][23:0]);
       case (event_entry[k][31:24])
@@ -356,12 +430,15 @@
       expect_tag[b] = burst_entry[b][15:0];
       expect_words[b] = int'(burst_entry[b][23:16]);
       expect_optional[b] = burst_entry[b][24];
+      expect_held[b] = burst_entry[b][25];
+      expect_cut[b] = burst_entry[b][26];
       expect_offset[b] = offset;
       offset += expect_words[b];
       first_sample[b] = -1;
       last_sample[b] = -1;
       burst_state[b] = NOT_SEEN;
-      if (!expect_optional[b])
+      done_time[b] = 0.0;
+      if (!expect_optional[b] && !expect_held[b] && !expect_cut[b])
         required_count++;
       tag_listed[int'(expect_tag[b])] = 1'b1;
     end
@@ -507,6 +584,8 @@
     do begin
       @(posedge clk_cfg);
       cycles++;
+      if (cycles == 1)
+        request_edge_time = $realtime;
     end while (!cfg_ack && cycles < DRAIN_LIMIT);
     if (!cfg_ack) begin
       fail($sformatf("no cfg_ack for %s of %04h after %0d clk_cfg cycles", write ? "write" : "read", address, cycles));
@@ -526,7 +605,9 @@
     return is_cfg_domain(address) ? CFG_LIMIT : CORE_LIMIT;
   endfunction
 
-  function automatic int write_limit(logic [15:0] address);
+  function automatic int write_limit(logic [15:0] address, logic [31:0] data);
+    if (address == ADDR_CHANNEL_MASK)
+      return enabled || data[3:0] == ALL_MASKED ? CFG_LIMIT : DRAIN_LIMIT;
     if (is_config_register(address))
       return enabled ? CFG_LIMIT : DRAIN_LIMIT;
     return is_cfg_domain(address) ? CFG_LIMIT : CORE_LIMIT;
@@ -536,9 +617,11 @@
     logic [31:0] unused;
     if (address == ADDR_CONTROL && data[0])
       block_enable = 1'b0;
-    register_access(1'b1, address, data, write_limit(address), unused);
+    register_access(1'b1, address, data, write_limit(address, data), unused);
     if (address == ADDR_CONTROL)
       enabled = data[0];
+    else if (address == ADDR_CHANNEL_MASK && !enabled && data[3:0] != ALL_MASKED)
+      mask_value = data[3:0];
     else if (!enabled && address >= ADDR_FORMAT && address < ADDR_FORMAT + 16'd32)
       format_value[address[4:0]] = data & FORMAT_BITS;
     else if (!enabled && address >= ADDR_TRAIN && address < ADDR_TRAIN + 16'd8)
@@ -598,6 +681,9 @@
     if (case_ready && cfg_ack && !cfg_req)
       fail("cfg_ack without a request");
 
+  always @(posedge clk_cfg)
+    cfg_edge_time = $realtime;
+
   // sample driver
 
   task automatic offer(input int n);
@@ -633,10 +719,16 @@
         wait_gap(n);
       if ((n > 0 && n == event_index) || event_domain.exists(n))
         run_event(n);
+      if (n > 0 && step_kind.exists(n))
+        mask_step(n);
       if (test_name == "registers" && n == sample_count / 2)
         fork
           registers_in_traffic();
         join_none
+      if (test_name == "mask_writes" && burst_count > 2 && n == first_sample[2])
+        fork
+          mask_writes_in_traffic();
+        join_none
       offer(n);
       do
         @(posedge clk_chn);
@@ -677,11 +769,23 @@
       take_word(out_tag, out_soft);
   end
 
+  // a word enters the port register when out_valid rises or follows a word that was taken
+  always @(posedge clk_core) begin
+    if (case_ready && out_valid && (!port_valid || port_taken)) begin
+      load_time = $realtime;
+      load_tag = out_tag;
+      -> word_loaded;
+    end
+    port_valid = out_valid;
+    port_taken = out_valid && out_ready;
+  end
+
   task automatic take_word(input logic [15:0] tag, input logic [63:0] word);
     int b;
     if (open_burst >= 0 && tag != expect_tag[open_burst]) begin
-      fail($sformatf("word of tag %04h inside burst %04h after %0d of %0d words",
-                     tag, expect_tag[open_burst], open_position, expect_words[open_burst]));
+      if (open_burst != cut_burst)
+        fail($sformatf("word of tag %04h inside burst %04h after %0d of %0d words",
+                       tag, expect_tag[open_burst], open_position, expect_words[open_burst]));
       burst_state[open_burst] = CUT;
       open_burst = -1;
     end
@@ -698,6 +802,11 @@
         fail($sformatf("burst %04h left more often than it was sent", tag));
         return;
       end
+      if (expect_held[b]) begin
+        fail($sformatf("word of burst %04h, which a masked channel holds", tag));
+        burst_state[b] = CUT;
+        return;
+      end
       if (taken_count <= last_sample[b])
         fail($sformatf("burst %04h left before its last sample was taken", tag));
       burst_state[b] = OPEN;
@@ -711,12 +820,17 @@
         stall_left = 3000;
     end
     b = open_burst;
+    if (b == cut_burst && cut_released)
+      cut_words_seen++;
     if (word !== soft_entry[expect_offset[b] + open_position])
       fail($sformatf("burst %04h word %0d: got %016h, expected %016h", tag, open_position, word,
                      soft_entry[expect_offset[b] + open_position]));
     open_position++;
     if (open_position == expect_words[b]) begin
+      if (expect_cut[b])
+        fail($sformatf("burst %04h left whole after its channel was masked", tag));
       burst_state[b] = DONE;
+      done_time[b] = $realtime;
       open_burst = -1;
       done_count++;
       completed_since_reset++;
@@ -785,6 +899,8 @@
   endtask
 
   task automatic after_chn_reset();
+    if (mask_run)
+      read_mask(mask_value, "first access after rst_chn_n, CHANNEL_MASK");
     expect_record(spare_user, spare_lo, spare_hi, "first access after rst_chn_n");
     expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_CORE_READY, STATUS_ENABLE | STATUS_CORE_READY | STATUS_WRITE_IGNORED,
                     "STATUS after rst_chn_n");
@@ -822,6 +938,8 @@
 
   task automatic after_core_reset();
     int slot = int'(sample_entry[event_sample][36:32]);
+    if (mask_run)
+      read_mask(mask_value, "first access after rst_core_n, CHANNEL_MASK");
     expect_record(spare_user, '0, '0, "first access after rst_core_n");
     expect_register(ADDR_CONTROL, 32'h1, '1, "CONTROL after rst_core_n");
     expect_register(ADDR_FORMAT + 16'(slot), format_value[slot], '1, "FORMAT after rst_core_n");
@@ -853,6 +971,7 @@
     cfg_req = 1'b0;
     cfg_busy = 1'b0;
     enabled = 1'b0;
+    mask_value = '0;
     block_enable = 1'b1;
     block_reset = 1'b1;
     core_window = 1'b1;
@@ -877,6 +996,8 @@
 
   task automatic after_cfg_reset();
     int slot = int'(sample_entry[event_sample][36:32]);
+    if (mask_run)
+      read_mask(4'h0, "first access after rst_cfg_n, CHANNEL_MASK");
     expect_register(ADDR_CONTROL, '0, '1, "first access after rst_cfg_n");
     expect_register(ADDR_STATUS, '0, STATUS_ENABLE | STATUS_WRITE_IGNORED, "STATUS after rst_cfg_n");
     expect_register(ADDR_FORMAT + 16'(slot), '0, '1, "FORMAT after rst_cfg_n");
@@ -1156,6 +1277,454 @@
       fail($sformatf("in_ready still low %0d cycles %s", cycles, what));
   endtask
 
+  // channel mask
+
+  task automatic read_mask(input logic [3:0] expected, input string what);
+    expect_register(ADDR_CHANNEL_MASK, 32'(expected), '1, what);
+  endtask
+
+  task automatic wait_drained(input string what);
+    logic [31:0] status = '0;
+    int polls = 0;
+    while (!(status & STATUS_DRAINED) && polls < 4000) begin
+      read_register(ADDR_STATUS, status);
+      polls++;
+    end
+    if (!(status & STATUS_DRAINED))
+      fail($sformatf("drained never rose %s", what));
+  endtask
+
+  // a burst framed before sample n that has not left, leaving out those that a masked channel keeps
+  // and those already failed as cut
+  function automatic bit bursts_inside(input int n);
+    for (int b = 0; b < burst_count; b++)
+      if (last_sample[b] < n && !expect_held[b] && !expect_cut[b] && !expect_optional[b] && burst_state[b] != DONE
+          && burst_state[b] != CUT)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic wait_bursts_out(input int n);
+    real start = $realtime;
+    while (bursts_inside(n) && $realtime - start < 400000.0)
+      @(posedge clk_core);
+    if (bursts_inside(n))
+      fail($sformatf("the bursts sent before sample %0d did not leave", n));
+  endtask
+
+  function automatic int burst_ending(input int n);
+    for (int b = 0; b < burst_count; b++)
+      if (last_sample[b] == n)
+        return b;
+    return -1;
+  endfunction
+
+  task automatic write_mask_started(input logic [3:0] mask);
+    mask_acknowledged = 1'b0;
+    fork
+      begin
+        write_register(ADDR_CHANNEL_MASK, 32'(mask));
+        mask_acknowledged = 1'b1;
+      end
+    join_none
+    #(MASK_SETTLE_NS);
+  endtask
+
+  task automatic mask_step(input int n);
+    logic [3:0] mask = step_mask[n];
+    in_valid = 1'b0;
+    while (host_jobs > 0)
+      @(posedge clk_cfg);
+    case (step_kind[n])
+      STEP_DRAINED: drained_step(n, mask);
+      STEP_HELD: held_step(n, mask);
+      STEP_CUT: cut_step(n, mask);
+      STEP_CUT_RETURN, STEP_MEASURE_RETURN: begin
+        return_step(n, mask);
+        mask = mask_value;
+      end
+      default: fail($sformatf("case error: mask step of kind %0d before sample %0d", step_kind[n], n));
+    endcase
+    read_mask(mask, $sformatf("CHANNEL_MASK after the step before sample %0d", n));
+    write_register(ADDR_CONTROL, 32'h1);
+    @(posedge clk_chn);
+    #(DRIVE_DELAY);
+  endtask
+
+  task automatic drained_step(input int n, input logic [3:0] mask);
+    wait_bursts_out(n);
+    if (test_name == "mask_each")
+      report_segment();
+    write_register(ADDR_CONTROL, '0);
+    wait_drained($sformatf("before the mask step at sample %0d", n));
+    write_register(ADDR_CHANNEL_MASK, 32'(mask));
+  endtask
+
+  // The mask is written while a channel that it masks still holds work. The write must then wait only
+  // for the bursts of the channels left in service, so a held output is released after it starts.
+  task automatic held_step(input int n, input logic [3:0] mask);
+    while ($realtime < taken_time[n - 1] + HELD_WAIT_NS)
+      @(posedge clk_cfg);
+    write_register(ADDR_CONTROL, '0);
+    write_mask_started(mask);
+    if (mask_acknowledged && ready_hold)
+      fail("mask write acknowledged while the output was held");
+    ready_hold = 1'b0;
+    wait (mask_acknowledged);
+    if (bursts_inside(n))
+      fail("mask write acknowledged before the bursts of the channels in service had left");
+  endtask
+
+  // The mask is written while the words of a burst in a channel that it masks are leaving. The output
+  // is held from the first word until the mask has acted, so that the words left in the merge are
+  // counted apart.
+  task automatic cut_step(input int n, input logic [3:0] mask);
+    int b = burst_ending(n - 1);
+    real start = $realtime;
+    while (burst_state[b] == NOT_SEEN && $realtime - start < 400000.0)
+      @(posedge clk_core);
+    ready_hold = 1'b1;
+    if (burst_state[b] != OPEN) begin
+      fail($sformatf("burst %04h was not leaving when its channel was to be masked", expect_tag[b]));
+      ready_hold = 1'b0;
+      return;
+    end
+    cut_burst = b;
+    write_register(ADDR_CONTROL, '0);
+    write_mask_started(mask);
+    if (mask_acknowledged)
+      fail("mask write acknowledged while the output held words");
+    cut_released = 1'b1;
+    ready_hold = 1'b0;
+    wait (mask_acknowledged);
+    repeat (100) @(posedge clk_core);
+    $display("burst %04h cut after %0d of %0d words, %0d of them after the output was released", expect_tag[b],
+             open_position, expect_words[b], cut_words_seen);
+    if (cut_words_seen > CUT_WORDS_AFTER)
+      fail($sformatf("%0d words of burst %04h left after its channel was masked", cut_words_seen, expect_tag[b]));
+    if (open_burst == b) begin
+      burst_state[b] = CUT;
+      open_burst = -1;
+    end
+  endtask
+
+  // return steps
+
+  function automatic int burst_starting(input int n);
+    for (int b = 0; b < burst_count; b++)
+      if (first_sample[b] == n)
+        return b;
+    return -1;
+  endfunction
+
+  // The step only clears the way, so that the burst after it is loaded alone into the lowest channel
+  // in service. A job of its own masks and returns that channel once the burst is there.
+  task automatic return_step(input int n, input logic [3:0] mask);
+    int b = burst_starting(n);
+    if (b < 0 || expect_held[b] || expect_cut[b] || expect_optional[b]) begin
+      fail($sformatf("case error: no required burst starts at sample %0d for a return step", n));
+      return;
+    end
+    wait_bursts_out(n);
+    host_jobs++;
+    if (step_kind[n] == STEP_CUT_RETURN) begin
+      fork
+        cut_and_return(b, mask, mask_value);
+      join_none
+    end else begin
+      ready_hold = 1'b1;
+      fork
+        measure_and_return(b, mask, mask_value);
+      join_none
+    end
+  endtask
+
+  // the enable bit is cleared once the burst is in the core, before its words leave
+  task automatic enable_off_after(input int b);
+    while (taken_count <= last_sample[b])
+      @(posedge clk_chn);
+    repeat (DRAIN_PAUSE)
+      @(posedge clk_chn);
+    write_register(ADDR_CONTROL, '0);
+    if (burst_state[b] != NOT_SEEN || (out_valid && out_tag == expect_tag[b]))
+      fail($sformatf("burst %04h reached the port before the enable bit was cleared", expect_tag[b]));
+  endtask
+
+  task automatic wait_first_word(input int b, output bit loaded);
+    real start = $realtime;
+    loaded = 1'b0;
+    while (!loaded && $realtime - start < 400000.0) begin
+      @(posedge clk_core);
+      loaded = load_tag == expect_tag[b] && load_time > start;
+    end
+    if (!loaded)
+      fail($sformatf("burst %04h did not reach the port for its return step", expect_tag[b]));
+  endtask
+
+  // A burst that does not leave whole after the return is given up, so that the steps after it
+  // still run.
+  task automatic wait_returned(input int b, input string what);
+    real start = $realtime;
+    while (burst_state[b] != DONE && $realtime - start < RETURN_LIMIT_NS)
+      @(posedge clk_core);
+    if (burst_state[b] != DONE) begin
+      fail($sformatf("burst %04h left %0d of %0d words after its channel returned (%s)", expect_tag[b],
+                     burst_state[b] == NOT_SEEN ? 0 : open_position, expect_words[b], what));
+      burst_state[b] = CUT;
+      if (open_burst == b)
+        open_burst = -1;
+    end
+  endtask
+
+  function automatic real folded(input real value, input real cycle);
+    return value - cycle * $floor(value / cycle);
+  endfunction
+
+  // the clk_cfg edge that sees a request started now, or after a number of clk_cfg edges
+  function automatic real request_edge(input int waits);
+    real next_edge = cfg_edge_time + CFG_PERIOD;
+    if (waits == 0 && next_edge - $realtime <= DRIVE_DELAY)
+      next_edge += CFG_PERIOD;
+    return next_edge + CFG_PERIOD * real'(waits);
+  endfunction
+
+  // A new request time splits the gap between the earlier ones that it falls into, and the product
+  // of the two parts is largest in the middle of the widest gap.
+  function automatic real split(input real value, input real times [$], input real low, input real high);
+    real below = low;
+    real above = high;
+    foreach (times[k]) begin
+      if (times[k] <= value && times[k] > below)
+        below = times[k];
+      if (times[k] >= value && times[k] < above)
+        above = times[k];
+    end
+    return (value - below) * (above - value);
+  endfunction
+
+  // the number of clk_cfg edges to wait before the request, over the choices that fall in the window
+  function automatic int best_waits(input real word_time, input bit around);
+    int best = 0;
+    real best_split = -1.0;
+    real times [$];
+    if (around)
+      foreach (cut_phases[k]) begin
+        times.push_back(cut_phases[k] - word_cycle);
+        times.push_back(cut_phases[k]);
+        times.push_back(cut_phases[k] + word_cycle);
+      end
+    for (int waits = 0; waits < REQUEST_CHOICES; waits++) begin
+      real offset = request_edge(waits) - word_time;
+      real parts;
+      if (around)
+        parts = split(folded(offset, word_cycle), times, -word_cycle, 2.0 * word_cycle);
+      else if (offset >= MEASURE_FIRST_NS && offset <= MEASURE_LAST_NS)
+        parts = split(offset, measure_offsets, MEASURE_FIRST_NS, MEASURE_LAST_NS);
+      else
+        parts = -1.0;
+      if (parts > best_split + 0.001) begin
+        best = waits;
+        best_split = parts;
+      end
+    end
+    return best;
+  endfunction
+
+  // the widest stretch from low to high with no request time, closed around for the word cycle
+  function automatic real widest_gap(input real times [$], input real low, input real high, input bit around);
+    real sorted [$] = times;
+    real widest;
+    if (sorted.size() == 0)
+      return high - low;
+    sorted.sort();
+    widest = around ? sorted[0] - low + high - sorted[$] : sorted[0] - low;
+    if (!around && high - sorted[$] > widest)
+      widest = high - sorted[$];
+    for (int k = 1; k < sorted.size(); k++)
+      if (sorted[k] - sorted[k - 1] > widest)
+        widest = sorted[k] - sorted[k - 1];
+    return widest;
+  endfunction
+
+  // The burst's words leave with out_ready at 1, one every word cycle after the first, and the
+  // third word to enter the port register fixes the phase of the cut.
+  task automatic cut_and_return(input int b, input logic [3:0] mask, input logic [3:0] base);
+    real second_load;
+    real word_time;
+    int seen;
+    bit loaded;
+    enable_off_after(b);
+    wait_first_word(b, loaded);
+    if (!loaded) begin
+      host_jobs--;
+      return;
+    end
+    @(word_loaded);
+    second_load = load_time;
+    @(word_loaded);
+    word_time = load_time;
+    if (word_cycle == 0.0)
+      word_cycle = word_time - second_load;
+    if (load_tag != expect_tag[b] || word_time - second_load > word_cycle + 0.01 || word_time - second_load < word_cycle - 0.01)
+      fail($sformatf("burst %04h: third word %0.3f ns after the second, expected %0.3f ns", expect_tag[b],
+                     word_time - second_load, word_cycle));
+
+    repeat (best_waits(word_time, 1'b1))
+      @(posedge clk_cfg);
+    write_register(ADDR_CHANNEL_MASK, 32'(mask));
+    cut_phases.push_back(folded(request_edge_time - word_time, word_cycle));
+
+    // nothing of the burst may leave while its channel is out of service
+    seen = open_position;
+    #(MASKED_HOLD_NS);
+    if (open_burst != b || open_position != seen)
+      fail($sformatf("burst %04h left words while its channel was masked", expect_tag[b]));
+    write_register(ADDR_CHANNEL_MASK, 32'(base));
+    wait_returned(b, $sformatf("masked %0.3f ns into the word cycle", cut_phases[$]));
+    host_jobs--;
+  endtask
+
+  // out_ready is held at 0, so the first two words of the burst wait in the port and skid registers
+  // and no word is handed over when the channel is masked. The measurement follows the first word
+  // into the port by a fixed number of clk_core cycles.
+  task automatic measure_and_return(input int b, input logic [3:0] mask, input logic [3:0] base);
+    real word_time;
+    int user = user_of(expect_tag[b]);
+    bit loaded;
+    bit found = 1'b0;
+    string what;
+    enable_off_after(b);
+    wait_first_word(b, loaded);
+    if (!loaded) begin
+      ready_hold = 1'b0;
+      host_jobs--;
+      return;
+    end
+    word_time = load_time;
+
+    repeat (best_waits(word_time, 1'b0))
+      @(posedge clk_cfg);
+    mask_acknowledged = 1'b0;
+    fork
+      begin
+        write_register(ADDR_CHANNEL_MASK, 32'(mask));
+        mask_acknowledged = 1'b1;
+      end
+    join_none
+    #(MEASURE_SETTLE_NS);
+    measure_offsets.push_back(request_edge_time - word_time);
+    what = $sformatf("channel masked %0.1f ns after the first word and returned", measure_offsets[$]);
+    if (mask_acknowledged)
+      fail("mask write acknowledged while the output held words");
+    ready_hold = 1'b0;
+    wait (mask_acknowledged);
+    write_register(ADDR_CHANNEL_MASK, 32'(base));
+    wait_returned(b, what);
+
+    // the record must hold the update of the measurement that the channel kept
+    wait_drained($sformatf("after burst %04h returned", expect_tag[b]));
+    for (int r = 0; r < record_count; r++)
+      if (int'(record_entry[r][74:64]) == user) begin
+        expect_record(user, record_entry[r][31:0], record_entry[r][63:32], what);
+        found = 1'b1;
+      end
+    if (!found)
+      fail($sformatf("case error: records.hex holds no record for user %0d", user));
+    host_jobs--;
+  endtask
+
+  // The hand-over takes one clk_core edge, so a gap of a clk_core period between request times could
+  // miss it.
+  task automatic check_return_sweeps();
+    real widest;
+    bit cuts_planned = 1'b0;
+    bit measures_planned = 1'b0;
+    foreach (step_kind[n]) begin
+      if (step_kind[n] == STEP_CUT_RETURN)
+        cuts_planned = 1'b1;
+      if (step_kind[n] == STEP_MEASURE_RETURN)
+        measures_planned = 1'b1;
+    end
+
+    if (cuts_planned) begin
+      widest = widest_gap(cut_phases, 0.0, word_cycle, 1'b1);
+      $display("%0d cuts and returns over a word cycle of %0.3f ns, widest gap %0.3f ns", cut_phases.size(), word_cycle,
+               widest);
+      if (word_cycle == 0.0 || widest >= core_period)
+        fail($sformatf("the cuts left a gap of %0.3f ns in the word cycle, a clk_core period or more", widest));
+    end
+
+    if (measures_planned) begin
+      widest = widest_gap(measure_offsets, MEASURE_FIRST_NS, MEASURE_LAST_NS, 1'b0);
+      $display("%0d measurements masked and returned from %0.1f to %0.1f ns after the first word, widest gap %0.3f ns",
+               measure_offsets.size(), MEASURE_FIRST_NS, MEASURE_LAST_NS, widest);
+      if (widest >= core_period)
+        fail($sformatf("the measurement masks left a gap of %0.3f ns, a clk_core period or more", widest));
+    end
+  endtask
+
+  task automatic mask_registers_at_reset();
+    read_mask(4'h0, "CHANNEL_MASK after reset");
+    wait_drained("after reset");
+    write_register(ADDR_CHANNEL_MASK, 32'hffff_fff4);
+    read_mask(4'h4, "CHANNEL_MASK written with ones above bit 3");
+    expect_register(ADDR_STATUS, '0, STATUS_WRITE_IGNORED, "STATUS after a mask write while disabled");
+    write_register(ADDR_CHANNEL_MASK, 32'h0000_000f);
+    expect_register(ADDR_STATUS, STATUS_WRITE_IGNORED, STATUS_WRITE_IGNORED, "STATUS after a mask write of 0xF");
+    read_mask(4'h4, "CHANNEL_MASK after a write of 0xF");
+    write_register(ADDR_CONTROL, '0);
+    expect_register(ADDR_STATUS, '0, STATUS_WRITE_IGNORED, "STATUS after a CONTROL write");
+    write_register(ADDR_CHANNEL_MASK, 32'h1234_567f);
+    expect_register(ADDR_STATUS, STATUS_WRITE_IGNORED, STATUS_WRITE_IGNORED, "STATUS after a mask write of 0x1234567F");
+    read_mask(4'h4, "CHANNEL_MASK after a write of 0x1234567F");
+    write_register(ADDR_CHANNEL_MASK, '0);
+    read_mask(4'h0, "CHANNEL_MASK written with 0");
+  endtask
+
+  task automatic mask_writes_in_traffic();
+    host_jobs++;
+    write_register(ADDR_CHANNEL_MASK, 32'h4);
+    expect_register(ADDR_STATUS, STATUS_ENABLE | STATUS_WRITE_IGNORED, STATUS_ENABLE | STATUS_WRITE_IGNORED,
+                    "STATUS after a mask write while enabled");
+    read_mask(4'h0, "CHANNEL_MASK written while enabled");
+    write_register(ADDR_CHANNEL_MASK, 32'hf);
+    read_mask(4'h0, "CHANNEL_MASK written with 0xF while enabled");
+    write_register(ADDR_CONTROL, 32'h1);
+    expect_register(ADDR_STATUS, STATUS_ENABLE, STATUS_ENABLE | STATUS_WRITE_IGNORED, "STATUS after a CONTROL write");
+    host_jobs--;
+  endtask
+
+  // Soft values leave at the rate at which the trellises finish, so the throughput of a segment is
+  // taken at the output, from the third burst to leave to the last. The channels start together
+  // from idle, and the input alone would hide the lost channel for about 20 bursts.
+  task automatic report_segment();
+    int order [$];
+    int symbols = 0;
+    real rate;
+    for (int b = 0; b < burst_count; b++)
+      if (done_time[b] > 0.0) begin
+        int position = 0;
+        while (position < order.size() && done_time[order[position]] < done_time[b])
+          position++;
+        order.insert(position, b);
+      end
+    if (order.size() <= SEGMENT_SKIPPED + 1) begin
+      fail($sformatf("case error: a segment of %0d bursts is too short to measure", order.size()));
+      return;
+    end
+    for (int k = SEGMENT_SKIPPED + 1; k < order.size(); k++)
+      symbols += int'(format_value[expect_tag[order[k]][4:0]][7:0]) + 1;
+    rate = real'(symbols) * 1000.0 / (done_time[order[order.size() - 1]] - done_time[order[SEGMENT_SKIPPED]]);
+    $display("channel mask %h: %0d bursts, %0.3f Msym/s", mask_value, order.size(), rate);
+    if (rate < THREE_CHANNEL_MIN || rate > THREE_CHANNEL_MAX)
+      fail($sformatf("three channels carried %0.3f Msym/s, expected %0.2f to %0.2f", rate, THREE_CHANNEL_MIN,
+                     THREE_CHANNEL_MAX));
+    if (rate < three_channel_lowest)
+      three_channel_lowest = rate;
+    for (int k = 0; k < order.size(); k++)
+      done_time[order[k]] = -1.0;
+  endtask
+
   // end of case
 
   task automatic end_of_case();
@@ -1167,12 +1736,17 @@
       @(posedge clk_core);
     if (required_done < required_count)
       for (int b = 0; b < burst_count; b++)
-        if (!expect_optional[b] && burst_state[b] != DONE)
+        if (!expect_optional[b] && !expect_held[b] && !expect_cut[b] && burst_state[b] != DONE)
           fail($sformatf("required burst %04h did not leave (%0d words expected)", expect_tag[b], expect_words[b]));
+    if (test_name == "mask_each") begin
+      report_segment();
+      $display("FIGURE three_channel_msym_per_s %0.3f", three_channel_lowest);
+    end
     while (host_jobs > 0 && $realtime - stopped < 500000.0)
       @(posedge clk_cfg);
     if (host_jobs > 0)
       fail("register accesses of the test did not finish");
+    check_return_sweeps();
     repeat (1000) @(posedge clk_core);
 
     write_register(ADDR_CONTROL, '0);
@@ -1185,6 +1759,7 @@
 
     expect_register(ADDR_ABORT_COUNT, 32'(expected_aborts), '1, "ABORT_COUNT");
     expect_register(ADDR_BURST_COUNT, 32'(completed_since_reset), '1, "BURST_COUNT");
+    read_mask(mask_value, "CHANNEL_MASK at the end");
     for (int r = 0; r < record_count; r++) begin
       int user = int'(record_entry[r][74:64]);
       if (user != collision_user)
@@ -1246,6 +1821,28 @@
     $display("FIGURE msym_per_s %0.3f", 1000.0 * (samples / 2.0) / (end_ns - start_ns + CHN_PERIOD));
   endtask
 
+  // Mask steps come from mask.hex in the mask cases. The mask_each run masks each channel in turn for
+  // a quarter of the workload, and +mask=N sets a mask before the configuration in any other run.
+  task automatic plan_mask_steps();
+    int mask;
+    if (test_name == "mask_each") begin
+      if (frame_count < 4 * SEGMENT_BURSTS) begin
+        fail($sformatf("case error: the mask_each run needs %0d bursts", 4 * SEGMENT_BURSTS));
+        return;
+      end
+      for (int k = 0; k < 4; k++) begin
+        step_kind[frame_first[k * SEGMENT_BURSTS]] = STEP_DRAINED;
+        step_mask[frame_first[k * SEGMENT_BURSTS]] = 4'(1 << k);
+      end
+    end else if ($value$plusargs("mask=%d", mask)) begin
+      step_kind[0] = STEP_DRAINED;
+      step_mask[0] = 4'(mask);
+    end
+    if (step_kind.exists(0) && step_kind[0] != STEP_DRAINED)
+      fail("case error: only a drained mask step can come before the first sample");
+    mask_run = step_kind.size() > 0;
+  endtask
+
   // sequence
 
   initial begin : sequencer
@@ -1274,6 +1871,9 @@
     end
     if (test_name == "reset_chn")
       choose_collision_burst();
+    plan_mask_steps();
+    if (test_name == "mask_stuck")
+      ready_hold = 1'b1;
     if (test_name == "backpressure") begin
       ready_random = 1'b1;
       stall_burst = burst_count > 2 ? 2 : 0;
@@ -1315,6 +1915,13 @@
       wait_core_ready();
       write_record(spare_user, spare_lo, spare_hi);
     end
+    if (test_name == "mask_writes")
+      mask_registers_at_reset();
+    if (step_kind.exists(0)) begin
+      wait_drained("after reset");
+      write_register(ADDR_CHANNEL_MASK, 32'(step_mask[0]));
+      read_mask(step_mask[0], "CHANNEL_MASK written after reset");
+    end
     apply_configuration(config_count);
     expect_register(ADDR_STATUS, STATUS_ENABLE, STATUS_ENABLE | STATUS_WRITE_IGNORED, "STATUS after the configuration");
 
