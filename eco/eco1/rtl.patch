diff -ru a/rtl/lane_framer.sv b/rtl/lane_framer.sv
--- a/rtl/lane_framer.sv
+++ b/rtl/lane_framer.sv
@@ -46,6 +46,7 @@
   output logic        loss_event,
   output logic        overrun_event,
   output logic        weak_event,
+  output logic        search_taken,
   output logic        start_change,
   output logic [7:0]  start_delta,
   output logic        window_sent
@@ -145,6 +146,7 @@
   // search results for the previous symbol
   assign peak_reached = (search_peak >= lock_threshold);
   assign result_used = search_done & previous_eligible & running & ~run_start & ~loss & ~stop;
+  assign search_taken = result_used;
 
   // window decision
   assign decide = emit & (state == LOCKED) & (symbol_index != 8'd0) & (symbol_position == DECISION_POSITION);
diff -ru a/rtl/lane_regs.sv b/rtl/lane_regs.sv
--- a/rtl/lane_regs.sv
+++ b/rtl/lane_regs.sv
@@ -31,6 +31,8 @@
   input  logic        loss_event,
   input  logic        overrun_event,
   input  logic        weak_event,
+  input  logic        peak_load,
+  input  logic [17:0] peak_value,
 
   input  logic        rotate_running,
   input  logic        status_hold,
@@ -56,6 +58,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h05;
   localparam logic [7:0] ADDR_EVENTS = 8'h06;
   localparam logic [7:0] ADDR_EPOCH = 8'h07;
+  localparam logic [7:0] ADDR_PEAK = 8'h08;
 
   // response codes
   localparam logic [7:0] ERROR_NONE = 8'h00;
@@ -103,12 +106,14 @@
   logic [31:0] register_value;
 
   assign register_access = (state == DECIDE) & ~request_tap;
-  assign register_known = request_addr <= ADDR_EPOCH;
-  assign register_writable = register_known & (request_addr != ADDR_STATUS) & (request_addr != ADDR_EPOCH);
+  assign register_known = request_addr <= ADDR_PEAK;
+  assign register_writable = register_known & (request_addr != ADDR_STATUS) & (request_addr != ADDR_EPOCH)
+                             & (request_addr != ADDR_PEAK);
   assign register_write = register_access & request_write & register_writable;
 
   logic [2:0]  events;
   logic [7:0]  epoch;
+  logic [17:0] peak;
 
   always_comb begin
     case (request_addr)
@@ -120,6 +125,7 @@
       ADDR_STATUS: register_value = cfg_status;
       ADDR_EVENTS: register_value = {29'd0, events};
       ADDR_EPOCH: register_value = {24'd0, epoch};
+      ADDR_PEAK: register_value = {14'd0, peak};
       default: register_value = 32'd0;
     endcase
   end
@@ -259,6 +265,16 @@
     end
   end
 
+  // Peak of the last search result that the framer took. A read decided in
+  // the cycle of a load returns the previous peak.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      peak <= 18'd0;
+    end else if (peak_load) begin
+      peak <= peak_value;
+    end
+  end
+
   // Status word. P, s and w follow the framer only while locked, and with
   // the epoch they keep their values while a rotation is pending or running.
   logic        status_follow;
diff -ru a/rtl/pkt_decoder.sv b/rtl/pkt_decoder.sv
--- a/rtl/pkt_decoder.sv
+++ b/rtl/pkt_decoder.sv
@@ -31,7 +31,7 @@
   input  logic [3:0][31:0] cfg_status
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5354_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5354_0101;
 
   localparam logic [3:0] OP_WRITE_REG = 4'h1;
   localparam logic [3:0] OP_READ_REG = 4'h2;
diff -ru a/rtl/str_lane.sv b/rtl/str_lane.sv
--- a/rtl/str_lane.sv
+++ b/rtl/str_lane.sv
@@ -183,6 +183,7 @@
   logic        loss_event;
   logic        overrun_event;
   logic        weak_event;
+  logic        search_taken;
   logic        start_change;
   logic [7:0]  start_delta;
   logic        window_sent;
@@ -228,6 +229,7 @@
     .loss_event        (loss_event),
     .overrun_event     (overrun_event),
     .weak_event        (weak_event),
+    .search_taken      (search_taken),
     .start_change      (start_change),
     .start_delta       (start_delta),
     .window_sent       (window_sent)
@@ -343,6 +345,8 @@
     .loss_event       (loss_event),
     .overrun_event    (overrun_event),
     .weak_event       (weak_event),
+    .peak_load        (search_taken),
+    .peak_value       (search_peak),
     .rotate_running   (rotate_running),
     .status_hold      (status_hold),
     .epoch_step       (epoch_step),
