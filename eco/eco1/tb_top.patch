--- a/tb/str_top_tb.sv
+++ b/tb/str_top_tb.sv
@@ -1440,6 +1440,123 @@
     expect_code(request, RSP_ERROR, error, what);
   endtask
 
+  // PEAK of a lane whose session began after its reset, against the model: the peak of the last
+  // search that had certainly ended when the request was sent, or of one that ends while it is
+  // on its way. A search has ended before the AFE delivers sample 600 of its symbol.
+  task automatic check_peak(int lane, string what);
+    host_request request;
+    longint first_count;
+    longint last_count;
+    int choices[$];
+    bit matched;
+    string list;
+    if (framer[lane] == null || !lane_open[lane] || model_frozen[lane]) begin
+      fail($sformatf("bench: lane %0d has no timing to check PEAK %s against", lane, what));
+      return;
+    end
+    first_count = emitted[lane];
+    access(OP_READ_REG, lane, 0, REG_PEAK, 0, 0, 0, request);
+    last_count = emitted[lane];
+    expect_code(request, RSP_READ_DATA, 0, $sformatf("lane %0d PEAK read %s", lane, what));
+    if (!request.done || request.data.size() != 1)
+      return;
+    choices.push_back(0);
+    foreach (framer[lane].syncs[i]) begin
+      sync_t sync;
+      sync = framer[lane].syncs[i];
+      if (first_count > sync.symbol_start + 600) begin
+        choices.delete();
+        choices.push_back(sync.peak);
+      end else if (last_count > sync.symbol_start + CORE_SAMPLES + lags - 1) begin
+        choices.push_back(sync.peak);
+      end
+    end
+    matched = 0;
+    list = "";
+    foreach (choices[i]) begin
+      if (request.data[0] === 32'(choices[i]))
+        matched = 1;
+      list = {list, i == 0 ? "" : " or ", $sformatf("%0d", choices[i])};
+    end
+    if (!matched)
+      fail($sformatf("lane %0d: PEAK reads %0d %s (samples %0d to %0d), model %s", lane, request.data[0],
+                     what, first_count, last_count, list));
+    else
+      note($sformatf("lane %0d: PEAK reads %0d %s", lane, request.data[0], what));
+    if (choices.size() == 1 && choices[0] == 0)
+      fail($sformatf("bench: lane %0d has searched no symbol to check PEAK %s", lane, what));
+  endtask
+
+  // PEAK of each lane in mask once the search of the symbol after its lock symbol has ended, and
+  // before the next sync symbol's search: the lane does not take that symbol's result, so PEAK
+  // keeps the lock's peak. Returns the lanes read in time whose symbol after the lock has a peak
+  // other than the lock's.
+  task automatic check_peak_past_lock(input logic [3:0] mask, input int symbols, output logic [3:0] shown);
+    sync_t lock;
+    longint first;
+    longint last;
+    logic [3:0] pending;
+    longint limit;
+    shown = 0;
+    pending = mask;
+    limit = cycle + longint'(symbols) * 600;
+    while (pending != 0 && cycle < limit) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        str_search after;
+        if (!pending[lane] || framer[lane] == null || model_frozen[lane] || framer[lane].state != STATE_LOCKED)
+          continue;
+
+        // the span between the two searches after the lock
+        foreach (framer[lane].syncs[i])
+          if (framer[lane].syncs[i].locked) begin
+            lock = framer[lane].syncs[i];
+            break;
+          end
+        first = lock.symbol_start + SYMBOL_SAMPLES + 600 + 8;
+        last = lock.symbol_start + longint'(period) * SYMBOL_SAMPLES + CORE_SAMPLES - 40;
+        if (emitted[lane] < first)
+          continue;
+        pending[lane] = 0;
+        if (emitted[lane] > last) begin
+          note($sformatf("lane %0d: at sample %0d, past the span %0d to %0d between the searches after its lock",
+                         lane, emitted[lane], first, last));
+          continue;
+        end
+
+        after = new(lags, framer[lane].shift, framer[lane].search_threshold);
+        after.run(stream[lane], lock.symbol_start + SYMBOL_SAMPLES, framer[lane].signs);
+        check_peak(lane, $sformatf("after the symbol after its lock, whose peak is %0d", after.peak));
+        shown[lane] = after.peak != lock.peak;
+      end
+      @(negedge clk_core);
+    end
+    if (pending != 0)
+      fail($sformatf("lanes %b did not reach the span after the symbol after their lock within %0d symbols",
+                     pending, symbols));
+  endtask
+
+  // A PEAK read queued right behind the LANE_EN write that starts the lane: 0, or error 0x04 if the
+  // lane is not alive yet
+  task automatic peak_behind_enable(logic [3:0] mask, int lane);
+    host_request request;
+    host_request behind;
+    request = send(OP_WRITE_REG, 0, 1, 8'h01, 0, {28'b0, mask});
+    behind = send(OP_READ_REG, lane, 0, REG_PEAK);
+    finish_request(request);
+    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("set LANE_EN to %b", mask));
+    finish_request(behind);
+    if (behind.done && code_of(behind) == RSP_ERROR) begin
+      expect_code(behind, RSP_ERROR, ERR_LANE_OFF, $sformatf("lane %0d PEAK read right after LANE_EN rises", lane));
+      note($sformatf("lane %0d PEAK read right after LANE_EN rose: error 0x04, lane not yet alive", lane));
+    end else begin
+      expect_code(behind, RSP_READ_DATA, 0, $sformatf("lane %0d PEAK read right after LANE_EN rises", lane));
+      if (behind.done && behind.data.size() == 1 && behind.data[0] !== 32'h0)
+        fail($sformatf("lane %0d: PEAK reads %08h right after LANE_EN rose", lane, behind.data[0]));
+      else
+        note($sformatf("lane %0d PEAK read right after LANE_EN rose: 0", lane));
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Reset checks: nothing is accepted or offered while the logic behind a port is in reset
 
@@ -1908,6 +2025,7 @@
       check_reg(lane, 0, REG_SEED, 32'h0000_2bad);
       note($sformatf("lane %0d write right after LANE_EN rose: acknowledged, lane already alive", lane));
     end
+    check_reg(lane, 0, REG_PEAK, 0);
     lane_clear(lane);
     configure_lane(lane);
     run_lane_clean(lane);
@@ -1925,12 +2043,16 @@
     wait_locked(4'hf, 3 * period);
     for (int lane = 0; lane < LANES; lane++)
       wait_delivered(lane, 1, 2 * period);
+    check_peak(2, "before its disable");
     disable_lane(2, 0, -1);
     enable_lane(2);
+    check_peak(2, "before its second disable");
     disable_lane(2, 40, -1);
     enable_lane(2);
+    check_peak(2, "before its third disable");
     disable_lane(2, 127, -1);
     enable_lane(2);
+    check_peak(2, "before its fourth disable");
     disable_lane(2, -1, 64, 96, 300);
     wait_symbols(2);
     for (int lane = 0; lane < LANES; lane++)
@@ -2001,6 +2123,8 @@
     pulse_reset(1, 1);
     wait_cycles(4);
     enable_lanes(4'hf);
+    for (int lane = 0; lane < LANES; lane++)
+      check_reg(lane, 0, REG_PEAK, 0);
 
     // build each symbol: the training sequence over TRAINED samples, delayed by the peak lag
     for (int lane = 0; lane < LANES; lane++) begin
@@ -2084,6 +2208,12 @@
         fail($sformatf("lane %0d: STATUS %08h after a peak %0d against LOCK.threshold %0d, expected %08h", lane,
                        value, search[lane].peak, lock_word[lane], wanted[lane]));
       check_statuses_due(lane, emitted[lane]);
+      read_reg(lane, 0, REG_PEAK, value);
+      if (value !== 32'(search[lane].peak))
+        fail($sformatf("lane %0d: PEAK %0d after one symbol searched, expected its peak %0d", lane, value,
+                       search[lane].peak));
+      else
+        note($sformatf("lane %0d: PEAK %0d after one symbol searched", lane, value));
     end
   endtask
 
@@ -2093,6 +2223,7 @@
   task automatic run_search();
     longint cut[LANES];
     real rate;
+    logic [3:0] shown;
     int spread[$];
     channel_taps[0] = '{4, 1};
     channel_delay[0] = 26;
@@ -2112,13 +2243,21 @@
     change_symbol[3] = 4 * period;
     change_delay[3] = channel_delay[3] + 4;
     power_up(4'hf);
+    check_peak_past_lock(4'hf, 5 * period, shown);
+    note($sformatf("lanes %b read PEAK after a symbol after the lock whose peak differs from the lock's", shown));
+    if (shown == 0)
+      fail("bench: no lane read PEAK after a symbol after its lock whose peak differs from the lock's");
     wait_locked(4'hf, 4 * period);
     for (int lane = 0; lane < LANES; lane++)
       note($sformatf("lane %0d: locked with P %0d s %0d w %0d", lane, status_now[lane].prefix,
                      status_now[lane].start, status_now[lane].window));
     if (status_now[2].prefix < 22)
       fail($sformatf("bench: lane 2 locked with P %0d, not a spread window", status_now[2].prefix));
+    for (int lane = 0; lane < LANES; lane++)
+      check_peak(lane, "after its lock");
     wait_symbols(5 * period);
+    for (int lane = 0; lane < LANES; lane++)
+      check_peak(lane, "after its later syncs");
     if (status_now[0].start != 0)
       fail($sformatf("bench: lane 0 moved to s %0d, not to lag 0", status_now[0].start));
     for (int lane = 0; lane < LANES; lane++)
@@ -2202,10 +2341,12 @@
   task automatic run_core_reset();
     host_request first;
     longint limit;
+    logic [31:0] value;
     power_up(4'hf);
     wait_locked(4'hf, 3 * period);
     for (int lane = 0; lane < LANES; lane++)
       wait_delivered(lane, 1, 2 * period);
+    check_peak(2, "before rst_core_n");
     limit = cycle + 4 * SYMBOL_SAMPLES;
     while (!(burst_checked && burst_lane == 2 && smp_beat >= 60) && cycle < limit)
       @(negedge clk_core);
@@ -2226,6 +2367,13 @@
       fail("the FFT framing was not reset");
     windows_total = 0;
     smp_beats_total = 0;
+    peak_behind_enable(4'b0101, 2);
+    limit = cycle + 200;
+    do begin
+      read_reg(0, 1, 8'h02, value);
+    end while (value[7:4] != 4'b0101 && cycle < limit);
+    check_reg(0, 0, REG_PEAK, 0);
+    check_reg(2, 0, REG_PEAK, 0);
     bring_up(4'b0101);
     wait_locked(4'b0101, 3 * period);
     wait_delivered(0, 3, 3 * period);
@@ -2451,7 +2599,7 @@
     if (value[7:0] != 8'h55)
       fail($sformatf("LANE_STATE %08h after enabling lanes 0 and 2", value));
     note("lane registers: reset values, masks and read-only addresses");
-    for (int addr = REG_CTRL; addr <= REG_EPOCH; addr++) begin
+    for (int addr = REG_CTRL; addr <= REG_PEAK; addr++) begin
       logic [31:0] wanted;
       case (addr)
         REG_SEED: wanted = RESET_SEED;
@@ -2478,7 +2626,11 @@
     check_reg(2, 0, REG_EVENTS, 0, str_lane_regs::mask(REG_EVENTS));
     expect_error(OP_WRITE_REG, 2, 0, REG_STATUS, 0, ERR_ACCESS, "write to STATUS");
     expect_error(OP_WRITE_REG, 2, 0, REG_EPOCH, 0, ERR_ACCESS, "write to EPOCH");
-    expect_error(OP_READ_REG, 2, 0, 8'h08, 0, ERR_ACCESS, "read of lane address 0x08");
+    check_reg(2, 0, REG_PEAK, 0);
+    expect_error(OP_WRITE_REG, 2, 0, REG_PEAK, 0, ERR_ACCESS, "write to PEAK");
+    check_reg(2, 0, REG_PEAK, 0);
+    expect_error(OP_READ_REG, 2, 0, 8'h09, 0, ERR_ACCESS, "read of lane address 0x09");
+    expect_error(OP_WRITE_REG, 2, 0, 8'h09, 0, ERR_ACCESS, "write to lane address 0x09");
     expect_error(OP_WRITE_TAP, 0, 1, 8'h00, 0, ERR_ACCESS, "tap write with the top bit");
     note("taps: epoch check and read back");
     expect_error(OP_WRITE_TAP, 2, 0, 8'd200, 1, ERR_STALE_EPOCH, "tap write with a stale epoch");
