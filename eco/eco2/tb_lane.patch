--- a/tb/str_lane_tb.sv
+++ b/tb/str_lane_tb.sv
@@ -335,6 +335,7 @@
   end
 
   // realignment timing
+  int reported_epoch = 0;
   longint status_cycle_for[int];
   longint first_eq_cycle_for[int];
   longint decision_cycle_for[int];
@@ -572,6 +573,10 @@
                    status.prefix, status.start, status.window, status.epoch));
     if (!status_cycle_for.exists(status.epoch))
       status_cycle_for[status.epoch] = cycle;
+    if (status.epoch != reported_epoch) begin
+      regs.realigned();
+      reported_epoch = status.epoch;
+    end
     if (current != null) begin
       if (status.state == STATE_ACQUIRING)
         current.seen_acquiring = 1;
@@ -1724,6 +1729,7 @@
     known_tuple = '{default: 0};
     core_reset_since_run = 1;
     status_cycle_for.delete();
+    reported_epoch = 0;
     first_eq_cycle_for.delete();
     decision_cycle_for.delete();
     win_hold = 0;
@@ -1795,7 +1801,7 @@
     end
     reg_expect(REG_CTRL, 0);
     reg_write(REG_EVENTS, 32'h7);
-    regs.events = 0;
+    regs.events[2:0] = 0;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1919,8 +1925,22 @@
     end
   endtask
 
+  // A start change that the model has decided and the lane has not yet reported
+  function automatic bit rotation_pending();
+    return current_resolved() && rotation_delta.exists((reported_epoch + 1) % 256);
+  endfunction
+
   task automatic check_events(logic [2:0] expected);
-    reg_expect(REG_EVENTS, {29'h0, expected});
+    logic [31:0] value;
+    bit pending;
+    pending = rotation_pending();
+    reg_read(REG_EVENTS, value);
+    pending |= rotation_pending();
+    if (value[2:0] !== expected)
+      fail($sformatf("EVENTS reads 0x%h, expected bits 2:0 at %b", value, expected));
+    if (!pending && value[EVENT_MOVED] !== regs.events[EVENT_MOVED])
+      fail($sformatf("EVENTS.moved reads %b, expected %b (epoch %0d reported)", value[EVENT_MOVED],
+                     regs.events[EVENT_MOVED], reported_epoch));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2112,7 +2132,7 @@
       while (afe_count < sync_start)
         @(posedge clk_core);
       reg_write(REG_EVENTS, 32'h7);
-      regs.events = 0;
+      regs.events[2:0] = 0;
 
       // the write, aimed once the FIFO has taken the word of the last lag sample
       while (load_cycle(current, last) < 0)
@@ -2154,7 +2174,7 @@
                        read.value, value[attempt], load - write_request, taken ? "taken" : "not taken"));
       check_events(taken ? 3'b100 : 3'b000);
       reg_write(REG_EVENTS, 32'h7);
-      regs.events = 0;
+      regs.events[2:0] = 0;
 
       // timing again from a quick start; a run restarted by the write is stopped first
       if (value[attempt]) begin
@@ -2512,7 +2532,7 @@
       fail("LANE_EN write response");
     request = '{request_header(OP_READ_REG, 3, 1, TOP_ID)};
     top.respond(request, response);
-    if (response.size() != 2 || response[0] !== 32'h9E00_0000 || response[1] !== 32'h5354_0101)
+    if (response.size() != 2 || response[0] !== 32'h9E00_0000 || response[1] !== 32'h5354_0102)
       fail("ID read response");
     request = '{request_header(OP_READ_REG, 1, 0, REG_STATUS)};
     top.respond(request, response);
@@ -2562,6 +2582,36 @@
     if (lane.peak != 0 || str_lane_regs::mask(REG_PEAK) !== 32'h0003_FFFF)
       fail("PEAK reset value or mask");
 
+    note("model: EVENTS.moved");
+    lane = new;
+    if (str_lane_regs::mask(REG_EVENTS) !== 32'h0000_000F)
+      fail("EVENTS mask");
+    lane.realigned();
+    if (lane.access(0, REG_EVENTS, 32'h0, rdata) !== ERR_NONE || rdata !== 32'h0000_0008)
+      fail($sformatf("EVENTS reads 0x%h after a realignment", rdata));
+    void'(lane.access(1, REG_EVENTS, 32'hFFFF_FFF7, rdata));
+    if (rdata !== 32'h0000_0008)
+      fail("a write of 1 to bits other than 3 clears EVENTS.moved");
+    void'(lane.access(1, REG_EVENTS, 32'h0000_0008, rdata));
+    if (rdata !== 32'h0)
+      fail("a write of 1 to bit 3 leaves EVENTS.moved");
+    lane.events = 4'b0110;
+    void'(lane.access(1, REG_EVENTS, 32'h0000_000C, rdata));
+    lane.realigned();
+    if (lane.events !== 4'b1010)
+      fail($sformatf("EVENTS 0b%b after a clear of bits 2 and 3 in the cycle of a realignment", lane.events));
+    lane.reset();
+    if (lane.events !== 4'b0)
+      fail("EVENTS.moved not cleared by a reset");
+    top = new;
+    top.lane_en = 4'h2;
+    top.lane_alive = 4'h2;
+    top.lanes[1].realigned();
+    request = '{request_header(OP_READ_REG, 1, 0, REG_EVENTS)};
+    top.respond(request, response);
+    if (response.size() != 2 || response[0] !== 32'h9400_0600 || response[1] !== 32'h0000_0008)
+      fail("EVENTS read response with moved set");
+
     note("model: test signal");
     x = new;
     source = new(15'h2B, 2, 3000, 500, 99);
@@ -2681,7 +2731,7 @@
       fail("bench: the last sync symbol was not weak");
     check_events(3'b100);
     reg_write(REG_EVENTS, 32'h4);
-    regs.events = 0;
+    regs.events[2:0] = 0;
     write_lock(40000);
     set_channel('{160, 900, 260, -120}, signal.delay, 1);
     watch_symbols(lane_period + 1, 120, "after the weak syncs");
@@ -2765,7 +2815,7 @@
     drain_tones();
     check_events(3'b100);
     reg_write(REG_EVENTS, 32'h4);
-    regs.events = 0;
+    regs.events[2:0] = 0;
     check_events(3'b000);
     reg_expect(REG_EPOCH, store_epoch);
     check_all_taps();
@@ -3338,6 +3388,274 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // EVENTS.moved
+
+  // The step cycle of a realignment lies step_before_event cycles before the status event of the
+  // new epoch, as EPOCH reads around it have shown, and the bench takes that distance as fixed. The
+  // distance from the load cycle of the sync symbol's search varies by a cycle with the sample
+  // clock's phase, so accesses are only aimed with it and judged by the status event.
+  int step_before_event[2] = '{0, 8000};
+  int step_after_load = -1;
+  int moved_shift = 3;
+  bit aimed_seen[string];
+
+  // A start change at the first sync symbol not yet generated: the load cycle of its search and its
+  // new epoch, or -1 for both when the model moves no window start there
+  task automatic next_realignment(output longint load, output int epoch);
+    longint last;
+    longint limit;
+    sync_t sync;
+    bit found;
+    load = -1;
+    epoch = -1;
+    moved_shift = -moved_shift;
+    set_channel('{160, 900, 260, -120}, signal.delay + moved_shift, 1);
+    last = next_sync_decision();
+    while (last - CORE_SAMPLES - LAGS + 1 - 64 < stream.size())
+      last += longint'(current.framer.period) * SYMBOL_SAMPLES;
+    limit = cycle + 20000;
+    while ((afe_count <= last + 4 || load_cycle(current, last) < 0) && cycle < limit)
+      @(posedge clk_core);
+    found = 0;
+    foreach (current.framer.syncs[i])
+      if (current.framer.syncs[i].symbol_start == last - CORE_SAMPLES - LAGS + 1) begin
+        sync = current.framer.syncs[i];
+        found = 1;
+      end
+    if (!found || load_cycle(current, last) < 0) begin
+      fail("bench: the sync symbol after a channel change was not decided");
+      return;
+    end
+    if (sync.delta == 0) begin
+      note($sformatf("channel delay changed by %0d moves no window start", moved_shift));
+      return;
+    end
+    load = load_cycle(current, last);
+    epoch = sync.epoch;
+    if (load < cycle + 4)
+      fail($sformatf("bench: the load cycle %0d of a start change is known only in cycle %0d", load, cycle));
+  endtask
+
+  task automatic wait_epoch_event(input int epoch, output longint at);
+    longint limit;
+    limit = cycle + 8000;
+    while (!status_cycle_for.exists(epoch) && cycle < limit)
+      @(posedge clk_core);
+    at = status_cycle_for.exists(epoch) ? status_cycle_for[epoch] : -1;
+    if (at < 0)
+      fail($sformatf("no status event for epoch %0d", epoch));
+  endtask
+
+  function automatic bit step_known();
+    return step_before_event[0] == step_before_event[1];
+  endfunction
+
+  // EPOCH reads back to back from a few cycles before the expected step until EPOCH steps
+  task automatic probe_step(longint load, int epoch);
+    longint first;
+    longint requests[$];
+    bit stepped[$];
+    longint event_cycle;
+    logic [7:0] error;
+    logic [63:0] rdata;
+    first = step_after_load < 0 ? load + 1 : load + step_after_load - 3;
+    if (first < cycle + 3)
+      first = cycle + 3;
+    aim_request(first);
+    do begin
+      cfg_access(0, 0, REG_EPOCH, 0, 64'h0, error, rdata);
+      requests.push_back(request_cycle);
+      stepped.push_back(rdata[7:0] === 8'(epoch));
+      if (error !== ERR_NONE || (rdata[7:0] !== 8'(epoch) && rdata[7:0] !== 8'(epoch - 1)))
+        fail($sformatf("EPOCH reads %0d (error 0x%h) around the step to %0d", rdata[7:0], error, epoch));
+    end while (!stepped[$] && cycle < first + 6000);
+    wait_epoch_event(epoch, event_cycle);
+    if (event_cycle < 0)
+      return;
+    foreach (requests[i])
+      if (stepped[i]) begin
+        if (event_cycle - requests[i] > step_before_event[0])
+          step_before_event[0] = int'(event_cycle - requests[i]);
+        if (step_after_load < 0 || requests[i] - load < step_after_load)
+          step_after_load = int'(requests[i] - load);
+      end else if (event_cycle - requests[i] - 1 < step_before_event[1]) begin
+        step_before_event[1] = int'(event_cycle - requests[i] - 1);
+      end
+    note($sformatf("%0d EPOCH reads: the step to epoch %0d comes %0d to %0d cycles before its status event",
+                   requests.size(), epoch, step_before_event[0], step_before_event[1]));
+    if (step_before_event[0] > step_before_event[1])
+      fail("bench: the step cycle moved against the status event between realignments");
+  endtask
+
+  // One access aimed near the step cycle, judged once the status event shows where that cycle was:
+  // a read of EPOCH or EVENTS, or a write of 1 to EVENTS bit 3
+  task automatic aimed_at_step(string access, int aim, longint load, int epoch);
+    longint at;
+    int offset;
+    longint step;
+    longint event_cycle;
+    logic [7:0] error;
+    logic [63:0] rdata;
+    bit moved;
+    string what;
+    at = load + step_after_load + aim;
+    aim_request(at);
+    if (access == "clear") begin
+      reg_write(REG_EVENTS, 32'h8);
+    end else begin
+      cfg_access(0, 0, access == "EPOCH" ? REG_EPOCH : REG_EVENTS, 0, 64'h0, error, rdata);
+      if (error !== ERR_NONE)
+        fail($sformatf("read of %s at the step: error 0x%h", access, error));
+    end
+    if (request_cycle != at)
+      fail($sformatf("bench: cfg_req aimed at cycle %0d came in %0d", at, request_cycle));
+    wait_epoch_event(epoch, event_cycle);
+    if (event_cycle < 0)
+      return;
+    step = event_cycle - step_before_event[0];
+    step_after_load = int'(step - load);
+    offset = int'(at - step);
+    what = $sformatf("with cfg_req %0d cycles after the step cycle", offset);
+    if (access == "EPOCH") begin
+      if (rdata[7:0] !== 8'(offset >= 0 ? epoch : epoch - 1))
+        fail($sformatf("EPOCH reads %0d %s, expected %0d", rdata[7:0], what, offset >= 0 ? epoch : epoch - 1));
+      else
+        note($sformatf("EPOCH reads %0d %s", rdata[7:0], what));
+    end else if (access == "EVENTS") begin
+      if (rdata[EVENT_MOVED] !== (offset >= 0))
+        fail($sformatf("EVENTS.moved reads %b %s", rdata[EVENT_MOVED], what));
+      else
+        note($sformatf("EVENTS.moved reads %b %s", rdata[EVENT_MOVED], what));
+    end else begin
+      // a clear that acts in the step cycle or before it is overtaken by the set
+      moved = offset + 1 <= 0;
+      regs.events[EVENT_MOVED] = moved;
+      reg_read(REG_EVENTS, rdata[31:0]);
+      if (rdata[EVENT_MOVED] !== moved)
+        fail($sformatf("EVENTS.moved reads %b after a clear %s, expected %b", rdata[EVENT_MOVED], what, moved));
+      else
+        note($sformatf("EVENTS.moved reads %b after a clear %s", rdata[EVENT_MOVED], what));
+    end
+    aimed_seen[$sformatf("%s %0d", access, offset)] = 1;
+  endtask
+
+  // A start change whose status event is waited for; 1 if the window start moved
+  task automatic realign(output bit moved);
+    longint load;
+    longint event_cycle;
+    int epoch;
+    next_realignment(load, epoch);
+    moved = epoch >= 0;
+    if (moved)
+      wait_epoch_event(epoch, event_cycle);
+  endtask
+
+  task automatic realign_surely();
+    bit moved;
+    for (int attempt = 0; attempt < 6; attempt++) begin
+      realign(moved);
+      if (moved)
+        return;
+    end
+    fail("bench: six channel changes moved no window start");
+  endtask
+
+  // EVENTS.moved around the EPOCH step, over a loss of timing and a new run, and after resets
+  task automatic test_moved();
+    logic [31:0] value;
+    int probes;
+    string accesses[6] = '{"EPOCH", "EPOCH", "EVENTS", "EVENTS", "clear", "clear"};
+    int offsets[6] = '{-1, 0, -1, 0, -1, 0};
+    note("EVENTS.moved: the step cycle from EPOCH reads");
+    fft_latency_min = 40;
+    fft_latency_max = 40;
+    grant_delay_max = 0;
+    drain_tones();
+    reg_write(REG_EVENTS, 32'h8);
+    check_events(3'b000);
+    probes = 0;
+    for (int attempt = 0; attempt < 60; attempt++) begin
+      longint load;
+      int epoch;
+      int next;
+      next = -1;
+      for (int i = 5; i >= 0; i--)
+        if (!aimed_seen.exists($sformatf("%s %0d", accesses[i], offsets[i])))
+          next = i;
+      if (next < 0 || (!step_known() && probes == 10))
+        break;
+      reg_write(REG_EVENTS, 32'h8);
+      next_realignment(load, epoch);
+      if (epoch < 0)
+        continue;
+      if (!step_known()) begin
+        probe_step(load, epoch);
+        probes++;
+      end else begin
+        aimed_at_step(accesses[next], offsets[next], load, epoch);
+      end
+    end
+    foreach (accesses[i])
+      if (!aimed_seen.exists($sformatf("%s %0d", accesses[i], offsets[i])))
+        fail($sformatf("bench: no %s access came %0d cycles after the step cycle", accesses[i], offsets[i]));
+
+    note("EVENTS.moved kept over a loss of timing and a new CTRL.run");
+    realign_surely();
+    check_events(3'b000);
+    away_from_sync(200);
+    pulse_reset(0, 1);
+    expect_loss(1);
+    check_events(3'b000);
+    start_quick();
+    wait_resolved();
+    wait_windows(1);
+    check_events(3'b000);
+    if (regs.events[EVENT_MOVED] !== 1'b1)
+      fail("bench: the model's EVENTS.moved is not set after a realignment");
+
+    note("EVENTS.moved: writes of 0 and of 1 to other bits leave it, a write of 1 to bit 3 clears it");
+    reg_write(REG_EVENTS, 32'h0);
+    check_events(3'b000);
+    reg_write(REG_EVENTS, 32'h7);
+    check_events(3'b000);
+    reg_write(REG_EVENTS, 32'hFFFF_FFF7);
+    check_events(3'b000);
+    reg_write(REG_EVENTS, 32'h8);
+    check_events(3'b000);
+    if (regs.events[EVENT_MOVED] !== 1'b0)
+      fail("bench: the model's EVENTS.moved is not cleared by a write of 1 to bit 3");
+
+    note("EVENTS.moved cleared by rst_core_n and read as 0 in the first access after it");
+    realign_surely();
+    check_events(3'b000);
+    away_from_sync(200);
+    pulse_reset(1, 0);
+    reg_read(REG_EVENTS, value, 1);
+    if (value[EVENT_MOVED] !== 1'b0)
+      fail($sformatf("EVENTS reads 0x%h in the first access after rst_core_n", value));
+    restart_after_core_reset();
+    start_quick();
+    wait_resolved();
+    wait_windows(2);
+    check_events(3'b000);
+    realign_surely();
+    check_events(3'b000);
+
+    note("EVENTS.moved cleared by cfg_lane_en low and read as 0 in the first access after it");
+    away_from_sync(200);
+    lane_disable(16);
+    reg_read(REG_EVENTS, value, 1);
+    if (value[EVENT_MOVED] !== 1'b0)
+      fail($sformatf("EVENTS reads 0x%h in the first access after cfg_lane_en low", value));
+    restart_after_core_reset();
+    start_quick();
+    wait_resolved();
+    wait_windows(2);
+    check_events(3'b000);
+    drain_tones();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // End of a run
 
   task automatic finish_bench();
@@ -3433,7 +3751,10 @@
       "acquire": test_acquire();
       "search": test_search();
       "late": test_late();
-      "epoch": test_epoch();
+      "epoch": begin
+        test_epoch();
+        test_moved();
+      end
       "stall": test_stall();
       "fifo_reset": test_fifo_reset();
       "resets": test_resets();
