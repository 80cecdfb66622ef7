--- a/tb/str_top_tb.sv
+++ b/tb/str_top_tb.sv
@@ -2270,9 +2270,33 @@
       fail("the window start of lane 0, 1 or 3 never moved while locked");
     if (rate < 125.0)
       fail($sformatf("sustained rate %0.2f MS/s is below 125", rate));
+    moved_after_search();
     lock_at_peak();
   endtask
 
+  // ID of release 1.4, and EVENTS.moved of each lane: set by its realignments since its reset, then
+  // cleared by a write of 1 to bit 3
+  task automatic moved_after_search();
+    logic [31:0] epoch_word;
+    logic [31:0] events;
+    int moved_lanes;
+    check_reg(0, 1, 8'h00, 32'h5354_0102);
+    moved_lanes = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      read_reg(lane, 0, REG_EPOCH, epoch_word);
+      read_reg(lane, 0, REG_EVENTS, events);
+      note($sformatf("lane %0d: EPOCH %0d, EVENTS %08h", lane, epoch_word[7:0], events));
+      if (events[EVENT_MOVED] !== (epoch_word[7:0] != 0))
+        fail($sformatf("lane %0d: EVENTS.moved reads %b at epoch %0d", lane, events[EVENT_MOVED], epoch_word[7:0]));
+      if (epoch_word[7:0] != 0)
+        moved_lanes++;
+      write_reg(lane, 0, REG_EVENTS, 32'h8);
+      check_reg(lane, 0, REG_EVENTS, 0, 32'h8);
+    end
+    if (moved_lanes == 0)
+      fail("bench: no lane realigned before EVENTS.moved was read");
+  endtask
+
   // fft_smp_ready low for 3, 5, 50 and 200 cycles at beats 0, 64 and 127 of lane 3's windows,
   // and for 6 cycles at each of the last eight beats of every lane's windows
   task automatic stall_window(int lane, int beat, int cycles);
