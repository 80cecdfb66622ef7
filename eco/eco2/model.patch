--- a/model/str_model_pkg.sv
+++ b/model/str_model_pkg.sv
@@ -26,7 +26,7 @@
   localparam int TOP_LANE_EN = 8'h01;
   localparam int TOP_LANE_STATE = 8'h02;
   localparam int TOP_DROPPED = 8'h03;
-  localparam logic [31:0] TOP_ID_VALUE = 32'h5354_0101;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h5354_0102;
 
   // lane register reset values
   localparam logic [31:0] RESET_SEED = 32'h0000_0001;
@@ -43,6 +43,7 @@
   localparam int EVENT_LOSS = 0;
   localparam int EVENT_OVERRUN = 1;
   localparam int EVENT_WEAK = 2;
+  localparam int EVENT_MOVED = 3;
 
   // error codes of cfg_error and of error responses
   localparam logic [7:0] ERR_NONE = 8'h00;
@@ -761,7 +762,7 @@
     logic [7:0] threshold;
     logic [17:0] lock;
     logic [7:0] period;
-    logic [2:0] events;
+    logic [3:0] events;
     logic [17:0] peak;
     status_t status;
 
@@ -790,7 +791,7 @@
         REG_LOCK: return 32'h0003_FFFF;
         REG_SYNC: return 32'h0000_00FF;
         REG_STATUS: return 32'hFFFF_FF3F;
-        REG_EVENTS: return 32'h0000_0007;
+        REG_EVENTS: return 32'h0000_000F;
         REG_EPOCH: return 32'h0000_00FF;
         REG_PEAK: return 32'h0003_FFFF;
         default: return 32'h0;
@@ -836,8 +837,8 @@
         end
         REG_EVENTS: begin
           if (write)
-            events &= ~wdata[2:0];
-          rdata = {29'b0, events};
+            events &= ~wdata[3:0];
+          rdata = {28'b0, events};
         end
         REG_EPOCH: begin
           if (write)
@@ -854,6 +855,12 @@
       return ERR_NONE;
     endfunction
 
+    // EVENTS.moved at the EPOCH step of a realignment. A clear in the same
+    // cycle loses, so apply that clear first.
+    function void realigned();
+      events[EVENT_MOVED] = 1;
+    endfunction
+
     // Outcome of a tap write carrying an epoch, given the lane's epoch
     static function logic [7:0] tap_write_error(int write_epoch, int lane_epoch, bit rotating);
       if (rotating)
