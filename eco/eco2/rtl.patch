diff -ru a/rtl/lane_regs.sv b/rtl/lane_regs.sv
--- a/rtl/lane_regs.sv
+++ b/rtl/lane_regs.sv
@@ -111,7 +111,7 @@
                              & (request_addr != ADDR_PEAK);
   assign register_write = register_access & request_write & register_writable;
 
-  logic [2:0]  events;
+  logic [3:0]  events;
   logic [7:0]  epoch;
   logic [17:0] peak;
 
@@ -123,7 +123,7 @@
       ADDR_LOCK: register_value = {14'd0, lock_threshold};
       ADDR_SYNC: register_value = {24'd0, sync_period};
       ADDR_STATUS: register_value = cfg_status;
-      ADDR_EVENTS: register_value = {29'd0, events};
+      ADDR_EVENTS: register_value = {28'd0, events};
       ADDR_EPOCH: register_value = {24'd0, epoch};
       ADDR_PEAK: register_value = {14'd0, peak};
       default: register_value = 32'd0;
@@ -239,16 +239,18 @@
     end
   end
 
-  // sticky events, a new event wins over a clear in the same cycle
-  logic [2:0] event_set;
-  logic [2:0] event_clear;
+  // Sticky events, a new event wins over a clear in the same cycle. Bit 3
+  // (moved) is set with each step of the start epoch, so at each
+  // realignment, in the cycle whose end increments EPOCH.
+  logic [3:0] event_set;
+  logic [3:0] event_clear;
 
-  assign event_set = {weak_event, overrun_event, loss_event};
-  assign event_clear = write_events ? request_data[2:0] : 3'b000;
+  assign event_set = {epoch_step, weak_event, overrun_event, loss_event};
+  assign event_clear = write_events ? request_data[3:0] : 4'b0000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      events <= 3'b000;
+      events <= 4'b0000;
     end else begin
       events <= (events & ~event_clear) | event_set;
     end
diff -ru a/rtl/pkt_decoder.sv b/rtl/pkt_decoder.sv
--- a/rtl/pkt_decoder.sv
+++ b/rtl/pkt_decoder.sv
@@ -31,7 +31,7 @@
   input  logic [3:0][31:0] cfg_status
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5354_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h5354_0102;
 
   localparam logic [3:0] OP_WRITE_REG = 4'h1;
   localparam logic [3:0] OP_READ_REG = 4'h2;
