--- a/model/str_model_pkg.sv
+++ b/model/str_model_pkg.sv
@@ -19,13 +19,14 @@
   localparam int REG_STATUS = 8'h05;
   localparam int REG_EVENTS = 8'h06;
   localparam int REG_EPOCH = 8'h07;
+  localparam int REG_PEAK = 8'h08;
 
   // top register addresses
   localparam int TOP_ID = 8'h00;
   localparam int TOP_LANE_EN = 8'h01;
   localparam int TOP_LANE_STATE = 8'h02;
   localparam int TOP_DROPPED = 8'h03;
-  localparam logic [31:0] TOP_ID_VALUE = 32'h5354_0100;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h5354_0101;
 
   // lane register reset values
   localparam logic [31:0] RESET_SEED = 32'h0000_0001;
@@ -484,6 +485,9 @@
     int window;
     int epoch;
 
+    // PEAK: the peak of the last search result taken, kept over a new run
+    int peak;
+
     // results so far
     window_t windows[$];
     sync_t syncs[$];
@@ -508,6 +512,7 @@
       start = 0;
       window = 0;
       epoch = 0;
+      peak = 0;
       windows.delete();
       syncs.delete();
       correlated = 0;
@@ -569,6 +574,7 @@
       if (state == STATE_ACQUIRING) begin
         search.run(x, boundary, signs);
         correlated++;
+        peak = search.peak;
         record.peak = search.peak;
         record.prefix = search.prefix;
         record.start = search.start;
@@ -595,6 +601,7 @@
       if (symbol_in_frame == 0) begin
         search.run(x, boundary, signs);
         correlated++;
+        peak = search.peak;
         record.peak = search.peak;
         record.prefix = search.prefix;
         record.start = search.start;
@@ -755,6 +762,7 @@
     logic [17:0] lock;
     logic [7:0] period;
     logic [2:0] events;
+    logic [17:0] peak;
     status_t status;
 
     function new();
@@ -769,6 +777,7 @@
       lock = RESET_LOCK[17:0];
       period = RESET_SYNC[7:0];
       events = 0;
+      peak = 0;
       status = '{default: 0};
     endfunction
 
@@ -783,6 +792,7 @@
         REG_STATUS: return 32'hFFFF_FF3F;
         REG_EVENTS: return 32'h0000_0007;
         REG_EPOCH: return 32'h0000_00FF;
+        REG_PEAK: return 32'h0003_FFFF;
         default: return 32'h0;
       endcase
     endfunction
@@ -834,6 +844,11 @@
             return ERR_ACCESS;
           rdata = {24'b0, 8'(status.epoch)};
         end
+        REG_PEAK: begin
+          if (write)
+            return ERR_ACCESS;
+          rdata = {14'b0, peak};
+        end
         default: return ERR_ACCESS;
       endcase
       return ERR_NONE;
