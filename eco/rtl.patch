diff -ruN a/rtl/brx.sv b/rtl/brx.sv
--- a/rtl/brx.sv	2026-12-24 18:21:53.313976185 +0000
+++ b/rtl/brx.sv	2026-12-24 18:22:05.150820618 +0000
@@ -37,6 +37,7 @@
   logic                 core_reset_n;
   logic                 chn_reset_n;
   logic                 cfg_reset_n;
+  logic                 cfg_reset_core_n;
   logic                 sample_clear;
   logic                 dispatch_clear;
   logic                 sample_accept;
@@ -94,6 +95,13 @@
   logic [3:0]           status_free;
   logic [3:0]           status_busy;
 
+  logic [3:0]           channel_mask;
+  logic [3:0]           free_in_service;
+  logic [3:0]           busy_in_service;
+  logic [3:0]           soft_in_service;
+  logic [3:0]           meas_in_service;
+  logic [3:0]           soft_ready_in_service;
+
   logic                 track_read_request;
   logic                 track_write_request;
   logic [10:0]          track_user;
@@ -134,6 +142,7 @@
     .core_reset_n(core_reset_n),
     .chn_reset_n(chn_reset_n),
     .cfg_reset_n(cfg_reset_n),
+    .cfg_reset_core_n(cfg_reset_core_n),
     .sample_clear(sample_clear),
     .dispatch_clear(dispatch_clear),
     .sample_accept(sample_accept),
@@ -146,20 +155,32 @@
     .dispatch_clock(dispatch_clock)
   );
 
+  // A masked channel is out of service: its status and offers are ignored everywhere below, so
+  // that a channel with stuck outputs can neither hold its gate open nor stall the block.
+  assign free_in_service = status_free & ~channel_mask;
+  assign busy_in_service = status_busy & ~channel_mask;
+  assign soft_in_service = soft_valid & ~channel_mask;
+  assign meas_in_service = meas_valid & ~channel_mask;
+
+  // The readies into a masked channel are held at 0 as well. Its gate enable is registered, so
+  // the channel is clocked once more after its mask takes effect, and an open ready would then
+  // complete a hand-over that the top no longer sees.
+  assign soft_ready_in_service = soft_ready & ~channel_mask;
+
   // a region's clock runs while it holds work or is offered a transfer, and for register
   // accesses to the user records.
-  assign channel_request = status_busy | burst_valid;
+  assign channel_request = busy_in_service | burst_valid;
   assign dispatch_request = dispatcher_busy | burst_open | ~fifo_empty_core | dispatch_clear
-                          | tracking_busy | (|meas_valid) | user_state_busy | host_record_request;
+                          | tracking_busy | (|meas_in_service) | user_state_busy | host_record_request;
 
   // every valid, ready or strobe that leaves a gated region is qualified by that region's
   // enable, so that a transfer completes only on an edge that both sides see.
   assign fifo_read_seen = fifo_read & dispatch_enable;
   assign burst_valid_seen = burst_valid & {4{dispatch_enable}};
   assign burst_ready_seen = burst_ready & channel_enable;
-  assign soft_valid_seen = soft_valid & channel_enable;
-  assign meas_valid_seen = meas_valid & channel_enable;
-  assign meas_ready_seen = meas_ready & {4{dispatch_enable}};
+  assign soft_valid_seen = soft_in_service & channel_enable;
+  assign meas_valid_seen = meas_in_service & channel_enable;
+  assign meas_ready_seen = meas_ready & {4{dispatch_enable}} & ~channel_mask;
   assign abort_strobe_seen = abort_strobe & dispatch_enable;
   assign host_record_ack_seen = host_record_ack & dispatch_enable;
 
@@ -199,7 +220,7 @@
     .record_user(dispatch_record_user),
     .record_valid(dispatch_record_valid),
     .record_data(record_data),
-    .channel_free(status_free),
+    .channel_free(free_in_service),
     .burst_valid(burst_valid),
     .burst_ready(burst_ready_seen),
     .burst_data(burst_data),
@@ -266,7 +287,7 @@
     .burst_header(burst_header),
     .burst_abort(burst_abort),
     .soft_valid(soft_valid[0]),
-    .soft_ready(soft_ready[0]),
+    .soft_ready(soft_ready_in_service[0]),
     .soft_data(soft_data[0]),
     .soft_tag(soft_tag[0]),
     .soft_last(soft_last[0]),
@@ -292,7 +313,7 @@
     .burst_header(burst_header),
     .burst_abort(burst_abort),
     .soft_valid(soft_valid[1]),
-    .soft_ready(soft_ready[1]),
+    .soft_ready(soft_ready_in_service[1]),
     .soft_data(soft_data[1]),
     .soft_tag(soft_tag[1]),
     .soft_last(soft_last[1]),
@@ -318,7 +339,7 @@
     .burst_header(burst_header),
     .burst_abort(burst_abort),
     .soft_valid(soft_valid[2]),
-    .soft_ready(soft_ready[2]),
+    .soft_ready(soft_ready_in_service[2]),
     .soft_data(soft_data[2]),
     .soft_tag(soft_tag[2]),
     .soft_last(soft_last[2]),
@@ -344,7 +365,7 @@
     .burst_header(burst_header),
     .burst_abort(burst_abort),
     .soft_valid(soft_valid[3]),
-    .soft_ready(soft_ready[3]),
+    .soft_ready(soft_ready_in_service[3]),
     .soft_data(soft_data[3]),
     .soft_tag(soft_tag[3]),
     .soft_last(soft_last[3]),
@@ -373,6 +394,7 @@
     .soft_data(soft_data),
     .soft_tag(soft_tag),
     .soft_last(soft_last),
+    .channel_mask(channel_mask),
     .out_valid(out_valid),
     .out_ready(out_ready),
     .out_soft(out_soft),
@@ -381,7 +403,7 @@
     .busy(merge_busy)
   );
 
-  assign core_idle = ~dispatcher_busy & ~burst_open & fifo_empty_core & ~(|status_busy)
+  assign core_idle = ~dispatcher_busy & ~burst_open & fifo_empty_core & ~(|busy_in_service)
                    & ~tracking_busy & ~merge_busy;
 
   register_file u_register_file (
@@ -395,6 +417,7 @@
     .cfg_rdata(cfg_rdata),
     .clk_core(core_clock),
     .core_rst_n(core_reset_n),
+    .mask_rst_n(cfg_reset_core_n),
     .enable_core(enable_core),
     .sample_accept(sample_accept),
     .formats(formats),
@@ -403,6 +426,7 @@
     .gain_doppler(gain_doppler),
     .gain_rate(gain_rate),
     .gain_power(gain_power),
+    .channel_mask(channel_mask),
     .core_ready(core_ready),
     .core_idle(core_idle),
     .abort_strobe(abort_strobe_seen),
@@ -435,6 +459,18 @@
 
     meas_clocked : assert property (@(posedge core_clock) disable iff (!core_reset_n)
       !(meas_valid_seen[k] && meas_ready_seen[k]) || (channel_enable[k] && dispatch_enable));
+
+    // a channel completes a hand-over exactly when the top takes it
+    soft_taken_both : assert property (@(posedge core_clock) disable iff (!core_reset_n)
+      (soft_valid[k] && soft_ready_in_service[k] && channel_enable[k]) == (soft_valid_seen[k] && soft_ready[k]));
+
+    meas_taken_both : assert property (@(posedge core_clock) disable iff (!core_reset_n)
+      (meas_valid[k] && meas_ready_seen[k] && channel_enable[k])
+        == (meas_valid_seen[k] && meas_ready[k] && dispatch_enable));
+
+    // a masked channel's gate opens only for a burst transfer that is offered to it
+    masked_gate_closed : assert property (@(posedge core_clock) disable iff (!core_reset_n)
+      !($past(core_reset_n) && $past(channel_mask[k]) && !$past(burst_valid[k])) || !channel_enable[k]);
   end
 
 endmodule
diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv	2026-12-24 18:21:53.315057460 +0000
+++ b/rtl/clock_reset.sv	2026-12-24 18:21:53.328781029 +0000
@@ -15,6 +15,7 @@
   output logic       core_reset_n,
   output logic       chn_reset_n,
   output logic       cfg_reset_n,
+  output logic       cfg_reset_core_n,
 
   output logic       sample_clear,
   output logic       dispatch_clear,
@@ -29,7 +30,6 @@
   output logic       dispatch_clock
 );
 
-  logic cfg_reset_core_n;
   logic chn_reset_core_n;
   logic core_reset_source_n;
   logic accept_chn;
diff -ruN a/rtl/output_merge.sv b/rtl/output_merge.sv
--- a/rtl/output_merge.sv	2026-12-24 18:21:53.316989548 +0000
+++ b/rtl/output_merge.sv	2026-12-24 18:21:53.328998587 +0000
@@ -7,6 +7,7 @@
   input  logic [3:0][63:0] soft_data,
   input  logic [3:0][15:0] soft_tag,
   input  logic [3:0]       soft_last,
+  input  logic [3:0]       channel_mask,
 
   output logic             out_valid,
   input  logic             out_ready,
@@ -74,7 +75,8 @@
     end else if (take && take_last) begin
       grant <= 4'b0000;
       last_served <= granted_channel;
-    end
+    end else if (|(grant & channel_mask))
+      grant <= 4'b0000;
 
   // skid buffer and port register
   assign stall = out_valid & ~out_ready;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-24 18:21:53.317159476 +0000
+++ b/rtl/register_file.sv	2026-12-24 18:21:53.329239418 +0000
@@ -10,6 +10,7 @@
 
   input  logic             clk_core,
   input  logic             core_rst_n,
+  input  logic             mask_rst_n,
   output logic             enable_core,
   output logic             sample_accept,
   output logic [31:0][24:0] formats,
@@ -18,6 +19,7 @@
   output logic [15:0]      gain_doppler,
   output logic [15:0]      gain_rate,
   output logic [15:0]      gain_power,
+  output logic [3:0]       channel_mask,
 
   input  logic             core_ready,
   input  logic             core_idle,
@@ -69,7 +71,12 @@
   logic             core_ack_cfg;
   logic             core_ready_cfg;
   logic             drained_cfg;
+  logic             core_ack_seen;
 
+  logic             is_channel_mask;
+  logic             mask_ignored;
+  logic             mask_to_core;
+  logic [15:0]      decode_addr;
   logic             is_id;
   logic             is_control;
   logic             is_status;
@@ -91,6 +98,7 @@
   logic             core_ack;
   logic             core_is_record;
   logic             core_is_burst;
+  logic             core_is_mask;
   logic             core_write;
   logic [11:0]      core_offset;
   logic [31:0]      core_wdata;
@@ -116,22 +124,30 @@
     else
       request_dropped <= request_dropped | ~req_q;
 
+  // CHANNEL_MASK is held in the core. A write while enabled, or one that would mask all four
+  // channels, is ignored here; any other access to it is decoded as a record access, so that it
+  // crosses to the core, where the captured address tells the two apart.
+  assign is_channel_mask = addr_q == 16'h0005;
+  assign mask_ignored = is_channel_mask & write_q & (enable | (&wdata_q[3:0]));
+  assign mask_to_core = is_channel_mask & ~mask_ignored;
+  assign decode_addr = {addr_q[15:13], addr_q[12] | mask_to_core, addr_q[11:0]};
+
   // decode
-  assign is_id = addr_q == 16'h0000;
-  assign is_control = addr_q == 16'h0001;
-  assign is_status = addr_q == 16'h0002;
-  assign is_abort_count = addr_q == 16'h0003;
-  assign is_burst_count = addr_q == 16'h0004;
-  assign is_gain0 = addr_q == 16'h0008;
-  assign is_gain1 = addr_q == 16'h0009;
-  assign is_format = addr_q[15:5] == 11'h001;
-  assign is_train = addr_q[15:3] == 13'h0008;
-  assign is_record = addr_q[15:12] == 4'h1;
+  assign is_id = decode_addr == 16'h0000;
+  assign is_control = decode_addr == 16'h0001;
+  assign is_status = decode_addr == 16'h0002;
+  assign is_abort_count = decode_addr == 16'h0003;
+  assign is_burst_count = decode_addr == 16'h0004;
+  assign is_gain0 = decode_addr == 16'h0008;
+  assign is_gain1 = decode_addr == 16'h0009;
+  assign is_format = decode_addr[15:5] == 11'h001;
+  assign is_train = decode_addr[15:3] == 13'h0008;
+  assign is_record = decode_addr[15:12] == 4'h1;
 
   assign needs_core = is_record | (~write_q & (is_abort_count | is_burst_count));
   assign is_config_write = write_q & (is_gain0 | is_gain1 | is_format | is_train);
 
-  assign format_read = format_fields[addr_q[4:0]];
+  assign format_read = format_fields[decode_addr[4:0]];
 
   always_comb begin
     local_rdata = 32'd0;
@@ -148,9 +164,14 @@
     if (is_format)
       local_rdata = {7'd0, format_read[19], 5'd0, format_read[18:0]};
     if (is_train)
-      local_rdata = train[addr_q[2:0]];
+      local_rdata = train[decode_addr[2:0]];
   end
 
+  // The acknowledge of a mask write that the core has taken is held until the block is drained,
+  // which the new mask already governs. The request is raised only once the acknowledge of the
+  // access before it has fallen, as for every core access.
+  assign core_ack_seen = core_ack_cfg & (drained_cfg | ~core_request | ~(is_channel_mask & write_q));
+
   // host access sequence
   always_ff @(posedge clk_cfg or negedge cfg_rst_n)
     if (!cfg_rst_n) begin
@@ -189,9 +210,9 @@
             end
           end
         HOST_CORE:
-          if (!core_request && !core_ack_cfg)
+          if (!core_request && !core_ack_seen)
             core_request <= 1'b1;
-          else if (core_request && core_ack_cfg) begin
+          else if (core_request && core_ack_seen) begin
             core_request <= 1'b0;
             cfg_rdata <= write_q ? 32'd0 : core_rdata;
             cfg_ack <= 1'b1;
@@ -206,6 +227,8 @@
           if (!req_q)
             host_state <= HOST_IDLE;
       endcase
+      if (host_state == HOST_IDLE && req_q && mask_ignored)
+        write_ignored <= 1'b1;
     end
 
   // configuration registers
@@ -221,9 +244,9 @@
       if (is_gain1)
         gain_track1 <= wdata_q;
       if (is_format)
-        format_fields[addr_q[4:0]] <= {wdata_q[24], wdata_q[18:0]};
+        format_fields[decode_addr[4:0]] <= {wdata_q[24], wdata_q[18:0]};
       if (is_train)
-        train[addr_q[2:0]] <= wdata_q;
+        train[decode_addr[2:0]] <= wdata_q;
     end
 
   for (genvar n = 0; n < 32; n++) begin : gen_formats
@@ -316,6 +339,9 @@
     end
 
   assign core_is_burst = core_offset[2];
+
+  // only 0x0003 to 0x0005 reach the core outside the records
+  assign core_is_mask = core_offset[2] & core_offset[0];
   assign record_write = core_write;
   assign record_high = core_offset[0];
   assign record_user = core_offset[11:1];
@@ -323,11 +349,21 @@
 
   // read data stays unchanged while core_ack is high
   always_ff @(posedge clk_core)
-    if (core_state == CORE_DECODE && !core_is_record)
+    if (core_state == CORE_DECODE && !core_is_record && core_is_mask)
+      core_rdata <= {28'd0, channel_mask};
+    else if (core_state == CORE_DECODE && !core_is_record)
       core_rdata <= core_is_burst ? burst_count : abort_count;
     else if (core_state == CORE_RECORD && record_ack)
       core_rdata <= record_high ? record_rdata[63:32] : record_rdata[31:0];
 
+  // The mask takes effect as soon as the core takes the write. Only the configuration reset
+  // clears it, so that a channel taken out of service stays out across a core reset.
+  always_ff @(posedge clk_core or negedge mask_rst_n)
+    if (!mask_rst_n)
+      channel_mask <= 4'd0;
+    else if (core_state == CORE_DECODE && !core_is_record && core_is_mask && core_write)
+      channel_mask <= core_wdata[3:0];
+
   // counters
   always_ff @(posedge clk_core or negedge core_rst_n)
     if (!core_rst_n) begin
