--- a/tb/str_lane_tb.sv
+++ b/tb/str_lane_tb.sv
@@ -73,6 +73,11 @@
   localparam int CORR_STOP = 700;
   localparam int CORR_LEAD = 16;
   localparam int CORR_LAG = 48;
+  // A search has ended, and PEAK holds its peak if the lane took the result, before the AFE
+  // delivers sample PEAK_LOAD_BY of its symbol
+  localparam int PEAK_LOAD_BY = 600;
+  // Recent samples whose crossing cycle is kept, for the load cycle of each search
+  localparam int WORD_RING = 65536;
 
   // ---------------------------------------------------------------------------
   // Ports
@@ -176,10 +181,15 @@
   // One start of timing and what the model makes of it
   class timing_run;
     int id;
+    timing_run previous;
     longint request_count;
     longint ack_count;
     longint origin;
     longint stop_limit;
+    longint stop_count;
+    longint stop_cycle;
+    longint lock_event_cycle;
+    int after_lock_peak;
     bit resolved;
     bit failed;
     bit stopped;
@@ -201,6 +211,15 @@
     int period;
   endclass
 
+  // A read of PEAK: the run in effect and the samples driven when cfg_req was raised
+  class peak_read;
+    timing_run run;
+    longint count;
+    longint request_cycle;
+    logic [31:0] value;
+    string what;
+  endclass
+
   // ---------------------------------------------------------------------------
   // Bench state
 
@@ -321,6 +340,30 @@
   longint decision_cycle_for[int];
   bit status_timing_check = 0;
 
+  // PEAK reads and the cycles of the cfg_req and the AFE samples that they are judged by
+  peak_read peak_reads[$];
+  int peak_judged = 0;
+  int peak_single = 0;
+  int peak_dropped = 0;
+  int peak_past_lock = 0;
+  bit peak_seen[int];
+  longint request_cycle = -1;
+  longint request_count = 0;
+  bit record_samples = 0;
+  longint sample_cycle[longint];
+
+  // For each recent sample, the clk_core cycle at the clk_smp edge two after the one that took it
+  // from the port, where the FIFO's write pointer moves if the sample ends a word; and the delay
+  // from there to the load cycle of a search that ends in that word, measured at each lock
+  longint word_sample[WORD_RING];
+  longint word_cycle[WORD_RING];
+  longint port_sample[3] = '{-1, -1, -1};
+  longint load_delay = -1;
+  int load_delay_checks = 0;
+  initial
+    foreach (word_sample[i])
+      word_sample[i] = -1;
+
   // ---------------------------------------------------------------------------
   // Messages
 
@@ -350,6 +393,12 @@
 
   // Count FIFO words from the last reset of the write side
   always @(posedge clk_smp) begin
+    if (port_sample[2] >= 0) begin
+      word_sample[port_sample[2] % WORD_RING] = port_sample[2];
+      word_cycle[port_sample[2] % WORD_RING] = cycle;
+    end
+    port_sample[2] = port_sample[1];
+    port_sample[1] = afe_valid === 1'b1 ? afe_count - 1 : -1;
     if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1)
       smp_taken = 0;
     else if (afe_valid === 1'b1) begin
@@ -363,6 +412,8 @@
         signal.next_symbol(stream);
       afe_data <= 12'(stream.at(afe_count));
       afe_valid <= 1;
+      if (record_samples)
+        sample_cycle[afe_count] = cycle;
       afe_count++;
     end else begin
       afe_valid <= 0;
@@ -477,6 +528,8 @@
       if (cfg_outstanding != 0)
         fail("bench: cfg_req with an access outstanding");
       cfg_outstanding++;
+      request_cycle = cycle;
+      request_count = afe_count;
     end
     if (cfg_ack === 1'b1 && checks_on) begin
       if (cfg_outstanding == 0) begin
@@ -522,6 +575,8 @@
     if (current != null) begin
       if (status.state == STATE_ACQUIRING)
         current.seen_acquiring = 1;
+      if (status.state == STATE_LOCKED && current.seen_acquiring && current.lock_event_cycle < 0)
+        current.lock_event_cycle = cycle;
       if (status.state == STATE_LOCKED && !current.resolved && !current.failed
           && current.candidates.size() == 0)
         resolve(current, status);
@@ -536,6 +591,8 @@
           fail($sformatf("the lane stopped timing with no cause (write buffer estimate at most %0d words)",
                          buffer_peak));
         end
+        if (current.stop_cycle < 0)
+          current.stop_cycle = cycle - 3;
         stop_run(current);
         current.loss_seen = 1;
         loss_grace = 3;
@@ -767,6 +824,47 @@
     if (!run.stopped) begin
       run.stopped = 1;
       run.stop_limit = afe_count + 64;
+      run.stop_count = afe_count;
+    end
+  endfunction
+
+  // The cycle in which the FIFO takes the run's word that holds the given sample, or -1 if no
+  // longer kept. The run's sample 0 begins a word.
+  function automatic longint word_written(timing_run run, longint sample);
+    longint word_end;
+    if (run == null || !run.resolved || sample < run.origin)
+      return -1;
+    word_end = run.origin + (sample - run.origin) / 4 * 4 + 3;
+    if (word_sample[word_end % WORD_RING] != word_end)
+      return -1;
+    return word_cycle[word_end % WORD_RING];
+  endfunction
+
+  // Load cycle of a run's search whose last lag sample is the given stream sample, or -1
+  function automatic longint load_cycle(timing_run run, longint last);
+    longint written;
+    written = word_written(run, last);
+    if (load_delay < 0 || written < 0)
+      return -1;
+    return written + load_delay;
+  endfunction
+
+  // The delay from the write of a word to the load, from a lock's cfg_event two cycles after its load
+  function automatic void measure_load_delay(timing_run run, sync_t lock);
+    longint written;
+    longint delay;
+    written = word_written(run, lock.symbol_start + CORE_SAMPLES + LAGS - 1);
+    if (run.lock_event_cycle < 0 || written < 0)
+      return;
+    delay = run.lock_event_cycle - 2 - written;
+    load_delay_checks++;
+    if (load_delay < 0) begin
+      load_delay = delay;
+      note($sformatf("a search loads PEAK %0d cycles after the FIFO took the word of its last lag sample",
+                     delay));
+    end else if (delay != load_delay) begin
+      fail($sformatf("bench: the lock at %0d loaded %0d cycles after the FIFO took its last word, not %0d",
+                     lock.symbol_start, delay, load_delay));
     end
   endfunction
 
@@ -840,16 +938,27 @@
     accept_origin(run, found, origin, status);
   endfunction
 
+  // Index of the lock's record among a framer's searched symbols
+  function automatic int lock_index(str_framer framer);
+    foreach (framer.syncs[i])
+      if (framer.syncs[i].locked)
+        return i;
+    return -1;
+  endfunction
+
   // Take one origin as the lane's sample 0 and check the lock against it
   function automatic void accept_origin(timing_run run, str_framer found, longint origin,
                                         status_t status);
+    sync_t lock;
     run.framer = found;
     run.origin = origin;
     run.resolved = 1;
     run.syncs_seen = 0;
+    lock = found.syncs[lock_index(found)];
     note($sformatf("lock explained: sample 0 at %0d samples from the run write, %0d symbols correlated, %0d boundary moves, lock symbol at %0d, peak %0d",
                    origin - run.request_count, found.correlated, found.moves,
-                   found.syncs[$].symbol_start, found.syncs[$].peak));
+                   lock.symbol_start, lock.peak));
+    measure_load_delay(run, lock);
     if (!run.seen_acquiring)
       fail("no status event showed the acquiring state before lock");
     note_syncs(run);
@@ -1092,6 +1201,133 @@
     return 1;
   endfunction
 
+  // The value that PEAK holds for a read whose cfg_req came in cycle request, with count samples
+  // driven: the peak of the last result that the lane took and loaded before that cycle. A run
+  // that a CTRL.run write or a loss of timing ended takes no result that would load after its
+  // stop_cycle. 1 with the value, 0 while the model does not know it yet, -1 if it never will,
+  // -2 if the bench cannot tell when a search near the read or the stop loaded.
+  function automatic int peak_choices(timing_run run, longint count, longint request,
+                                      output int choices[$]);
+    int state;
+    choices.delete();
+    if (run == null) begin
+      choices.push_back(0);
+      return 1;
+    end
+    // a run stopped before its first search could end took no result
+    if (run.stopped && !run.resolved && run.candidates.size() == 0 && !run.failed
+        && run.stop_limit < run.request_count - ORIGIN_BEFORE + CORE_SAMPLES + LAGS - 1)
+      return peak_choices(run.previous, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, choices);
+    if (run.failed || (run.stopped && !run.resolved && run.candidates.size() == 0))
+      return -1;
+    if (!run.resolved)
+      return 0;
+    state = peak_choices(run.previous, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, choices);
+    if (state != 1)
+      return state;
+    foreach (run.framer.syncs[i]) begin
+      sync_t sync;
+      longint last;
+      longint load;
+      sync = run.framer.syncs[i];
+      last = sync.symbol_start + CORE_SAMPLES + LAGS - 1;
+      load = load_cycle(run, last);
+
+      // a search long past or still to come when its load cycle is no longer kept
+      if (load < 0) begin
+        if (sync.symbol_start + PEAK_LOAD_BY < count
+            && (!run.stopped || sync.symbol_start + PEAK_LOAD_BY < run.stop_count)) begin
+          choices.delete();
+          choices.push_back(sync.peak);
+          continue;
+        end
+        if (last >= count || (run.stopped && last >= run.stop_count))
+          continue;
+        return -2;
+      end
+
+      if (load > request)
+        continue;
+      if (run.stopped) begin
+        if (run.stop_cycle < 0)
+          return 0;
+        if (load > run.stop_cycle)
+          continue;
+      end
+      choices.delete();
+      choices.push_back(sync.peak);
+    end
+    return 1;
+  endfunction
+
+  // Peak of the symbol after a run's lock symbol, whose result the lane does not take
+  function automatic int after_lock_peak(timing_run run);
+    str_search search;
+    if (run.after_lock_peak < 0) begin
+      search = new(LAGS, run.framer.shift, run.framer.search_threshold);
+      search.run(stream, run.framer.syncs[lock_index(run.framer)].symbol_start + SYMBOL_SAMPLES,
+                 run.framer.signs);
+      run.after_lock_peak = search.peak;
+    end
+    return run.after_lock_peak;
+  endfunction
+
+  // A read after the search of the symbol after the lock symbol and before the next sync's, where
+  // the model allows the lock's peak alone and that symbol's peak differs from it
+  function automatic bit past_lock(peak_read read, int choices[$]);
+    sync_t lock;
+    if (choices.size() != 1 || !read.run.resolved)
+      return 0;
+    lock = read.run.framer.syncs[lock_index(read.run.framer)];
+    return choices[0] == lock.peak && read.count > lock.symbol_start + SYMBOL_SAMPLES + PEAK_LOAD_BY
+        && read.count <= lock.symbol_start + longint'(read.run.framer.period) * SYMBOL_SAMPLES + CORE_SAMPLES + LAGS - 1
+        && after_lock_peak(read.run) != lock.peak;
+  endfunction
+
+  // A PEAK read against the model: 1 once it has been judged
+  function automatic bit check_peak(peak_read read);
+    int choices[$];
+    int state;
+    bit matched;
+    string list;
+    if (afe_count <= read.count + 1)
+      return 0;
+    state = peak_choices(read.run, read.count, read.request_cycle, choices);
+    if (state == 0)
+      return 0;
+    if (state == -2) begin
+      fail($sformatf("bench: PEAK read %s (cfg_req in cycle %0d): the load cycle of a search near it is not known",
+                     read.what, read.request_cycle));
+      return 1;
+    end
+    if (state < 0) begin
+      peak_dropped++;
+      note($sformatf("PEAK read %s not judged: the model never explained its run", read.what));
+      return 1;
+    end
+    matched = 0;
+    list = "";
+    foreach (choices[i]) begin
+      if (read.value === 32'(choices[i]))
+        matched = 1;
+      list = {list, i == 0 ? "" : " or ", $sformatf("%0d", choices[i])};
+    end
+    peak_judged++;
+    if (choices.size() == 1)
+      peak_single++;
+    peak_seen[int'(read.value[17:0])] = 1;
+    if (!matched)
+      fail($sformatf("PEAK reads %0d %s (cfg_req in cycle %0d at sample %0d), model %s",
+                     read.value, read.what, read.request_cycle, read.count, list));
+    else if (past_lock(read, choices)) begin
+      if (peak_past_lock == 0)
+        note($sformatf("PEAK keeps the lock's peak %0d after the next symbol's search, whose peak is %0d",
+                       choices[0], after_lock_peak(read.run)));
+      peak_past_lock++;
+    end
+    return 1;
+  endfunction
+
   function automatic void service_model();
     foreach (runs[i]) begin
       timing_run run;
@@ -1114,6 +1350,8 @@
       void'(windows_pending.pop_front());
     while (eq_pending.size() > 0 && check_eq(eq_pending[0]))
       void'(eq_pending.pop_front());
+    while (peak_reads.size() > 0 && check_peak(peak_reads[0]))
+      void'(peak_reads.pop_front());
   endfunction
 
   always @(posedge clk_core) begin
@@ -1348,8 +1586,19 @@
       current.framer.lock_threshold = lock;
   endtask
 
-  // Set CTRL.run when the AFE reaches the given sample
-  task automatic start_timing(longint at_count);
+  // Wait so that the next access raises cfg_req in the given cycle
+  task automatic aim_request(longint at);
+    #0.05;
+    if (cycle > at - 2)
+      fail($sformatf("bench: cfg_req aimed at cycle %0d, now %0d", at, cycle));
+    while (cycle < at - 2) begin
+      @(posedge clk_core);
+      #0.05;
+    end
+  endtask
+
+  // Set CTRL.run when the AFE reaches the given sample, and with cfg_req in the given cycle
+  task automatic start_timing(longint at_count, longint request_at = -1);
     timing_run run;
     if (afe_count > at_count)
       fail($sformatf("bench: run planned at sample %0d, now %0d", at_count, afe_count));
@@ -1357,6 +1606,8 @@
     @(posedge clk_core);
     while (cfg_outstanding != 0)
       @(posedge clk_core);
+    if (request_at >= 0)
+      aim_request(request_at);
     run = new;
     run.id = runs.size();
     run.seed = int'(regs.seed);
@@ -1366,6 +1617,11 @@
     run.period = int'(regs.period);
     if (runs.size() > 0 && runs[$].resolved && !core_reset_since_run)
       known_tuple = runs[$].framer.status();
+    if (runs.size() > 0 && !core_reset_since_run)
+      run.previous = runs[$];
+    run.lock_event_cycle = -1;
+    run.after_lock_peak = -1;
+    run.stop_cycle = -1;
     run.start_tuple = known_tuple;
     core_reset_since_run = 0;
     run.request_count = afe_count;
@@ -1373,6 +1629,12 @@
     current = run;
     reg_write(REG_CTRL, 32'h1);
     run.ack_count = afe_count;
+
+    // the write ends the run before it, which takes no result from its cfg_ack cycle on
+    if (run.previous != null && run.previous.stop_cycle < 0) begin
+      stop_run(run.previous);
+      run.previous.stop_cycle = request_cycle + 1;
+    end
     note($sformatf("timing started near sample %0d", run.request_count));
   endtask
 
@@ -1442,8 +1704,11 @@
 
   // The rest of the lane when rst_core_n or cfg_lane_en drops
   function automatic void core_reset_model();
-    if (current != null)
+    if (current != null) begin
       stop_run(current);
+      if (current.stop_cycle < 0)
+        current.stop_cycle = cycle;
+    end
     current = null;
     window_active = 0;
     grant_countdown = -1;
@@ -1508,6 +1773,7 @@
     reg_expect(REG_STATUS, 0);
     reg_expect(REG_EVENTS, 0);
     reg_expect(REG_EPOCH, 0);
+    reg_expect(REG_PEAK, 0);
   endtask
 
   // After rst_smp_n alone: loss of timing, read in the first cycle
@@ -1658,6 +1924,373 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // PEAK
+
+  // Read PEAK and leave its value to the model
+  task automatic read_peak(input string what, output peak_read read);
+    logic [7:0] error;
+    logic [63:0] rdata;
+    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata);
+    read = new;
+    read.run = current;
+    read.count = request_count;
+    read.request_cycle = request_cycle;
+    read.value = rdata[31:0];
+    read.what = what;
+    if (error !== ERR_NONE)
+      fail($sformatf("read of PEAK %s: error 0x%h", what, error));
+    else
+      peak_reads.push_back(read);
+  endtask
+
+  // PEAK after a reset of the lane's clk_core logic, read in the first cycle it may be
+  task automatic expect_peak_cleared(string what);
+    logic [7:0] error;
+    logic [63:0] rdata;
+    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata, 1);
+    if (error !== ERR_NONE || rdata[31:0] !== 32'h0)
+      fail($sformatf("PEAK read in the first cycle after %s: error 0x%h, 0x%h", what, error,
+                     rdata[31:0]));
+    else
+      note($sformatf("PEAK reads 0 in the first cycle after %s", what));
+  endtask
+
+  // Read PEAK every spacing cycles until the current run's lock is explained
+  task automatic watch_acquisition(int spacing, int limit);
+    longint start;
+    peak_read read;
+    start = cycle;
+    while (!current.resolved && !current.failed) begin
+      if (cycle - start > limit) begin
+        fail("the lane did not lock");
+        return;
+      end
+      read_peak("while acquiring", read);
+      wait_cycles(spacing);
+    end
+  endtask
+
+  // Read PEAK every spacing cycles while the AFE delivers the given number of symbols
+  task automatic watch_symbols(int symbols, int spacing, string what);
+    longint last_count;
+    peak_read read;
+    last_count = afe_count + longint'(symbols) * SYMBOL_SAMPLES;
+    while (afe_count < last_count) begin
+      read_peak(what, read);
+      wait_cycles(spacing);
+    end
+  endtask
+
+  // Wait until no search of the current run ends near the AFE's position
+  task automatic away_from_search();
+    while (current_resolved()) begin
+      str_framer framer;
+      framer = current.framer;
+      if (afe_count + 200 <= next_sync_decision()
+          && (framer.syncs.size() == 0 || afe_count > framer.syncs[$].symbol_start + PEAK_LOAD_BY + 16))
+        return;
+      @(posedge clk_core);
+    end
+  endtask
+
+  // Read PEAK once the search of the symbol after the current run's lock symbol has ended
+  task automatic read_past_lock();
+    sync_t lock;
+    longint at;
+    peak_read read;
+    if (!current_resolved()) begin
+      fail("bench: no lock to read PEAK after");
+      return;
+    end
+    lock = current.framer.syncs[lock_index(current.framer)];
+    at = lock.symbol_start + SYMBOL_SAMPLES + PEAK_LOAD_BY + 8;
+    if (afe_count > at + 200) begin
+      fail("bench: the search of the symbol after the lock symbol ended long ago");
+      return;
+    end
+    while (afe_count < at)
+      @(posedge clk_core);
+    read_peak("after the symbol after the lock", read);
+  endtask
+
+  // Stop timing with CTRL.run as the AFE delivers the last lag sample of a sync symbol whose peak
+  // differs from the last one taken. Its search ends while timing is stopped, or the stop cuts its
+  // correlation short, so PEAK keeps the earlier peak, also through a new CTRL.run.
+  task automatic stop_in_search();
+    logic [7:0] error;
+    logic [63:0] rdata;
+    longint last;
+    longint sync_start;
+    longint stop_request;
+    int held;
+    int stopped_peak;
+    sync_t stopped;
+
+    // a new main tap for the first sync symbol not yet generated
+    away_from_search();
+    held = current.framer.peak;
+    set_channel('{160, 800, 260, -120}, signal.delay, 1);
+    last = next_sync_decision();
+    while (last - CORE_SAMPLES - LAGS + 1 - 64 < stream.size())
+      last += longint'(current.framer.period) * SYMBOL_SAMPLES;
+    sync_start = last - CORE_SAMPLES - LAGS + 1;
+
+    // stop
+    while (afe_count < last + 1 + 16)
+      @(posedge clk_core);
+    stop_request = afe_count;
+
+    // the idle status that the write brings is expected, and no loss of timing
+    current.loss_expected = 1;
+    stop_run(current);
+    reg_write(REG_CTRL, 32'h0);
+    if (current.stop_cycle < 0)
+      current.stop_cycle = request_cycle + 1;
+    note($sformatf("CTRL.run written 0 at sample %0d of the sync symbol at %0d, acknowledged at sample %0d",
+                   stop_request - sync_start, sync_start, afe_count - sync_start));
+    if (afe_count > stop_request + 8)
+      fail("bench: the write of 0 to CTRL.run took more than 8 samples");
+    while (afe_count < sync_start + CORE_SAMPLES + 300)
+      @(posedge clk_core);
+    stopped = current.framer.syncs[$];
+    stopped_peak = stopped.peak;
+    if (stopped.symbol_start != sync_start || stopped_peak == held)
+      fail($sformatf("bench: the sync symbol at %0d has peak %0d against %0d before it, model's last search at %0d",
+                     sync_start, stopped_peak, held, stopped.symbol_start));
+
+    // PEAK with timing stopped, and soon after a new run
+    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata);
+    if (error !== ERR_NONE || rdata[31:0] !== 32'(held))
+      fail($sformatf("PEAK reads %0d (error 0x%h) with timing stopped, expected %0d; the sync symbol cut by the stop has peak %0d",
+                     rdata[31:0], error, held, stopped_peak));
+    else
+      note($sformatf("PEAK reads %0d with timing stopped, not the stopped sync symbol's %0d", held, stopped_peak));
+    start_timing(quick_start(afe_count + 400));
+    wait_cycles(100);
+    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata);
+    if (error !== ERR_NONE || rdata[31:0] !== 32'(held))
+      fail($sformatf("PEAK reads %0d (error 0x%h) right after the new CTRL.run, expected %0d", rdata[31:0], error,
+                     held));
+    else
+      note($sformatf("PEAK reads %0d right after the new CTRL.run", held));
+    wait_resolved();
+    wait_windows(1);
+  endtask
+
+  // CTRL.run written with cfg_req one or two cycles before the load cycle of a sync symbol's
+  // search whose peak differs from the last one taken. The lane takes the result only if it loads
+  // before the write's cfg_ack cycle, two cycles after cfg_req. LOCK.threshold is above every peak
+  // meanwhile, so that a result taken is a weak sync, which moves nothing and sets EVENTS.weak.
+  task automatic write_at_search();
+    int lead[4] = '{1, 2, 1, 2};
+    bit value[4] = '{1, 1, 0, 0};
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      longint last;
+      longint sync_start;
+      longint load;
+      longint request;
+      longint write_request;
+      int held;
+      int expected;
+      bit taken;
+      sync_t sync;
+      timing_run ended;
+      peak_read read;
+
+      // a new main tap for the first sync symbol not yet generated
+      away_from_search();
+      write_lock(262143);
+      held = current.framer.peak;
+      if (attempt % 2 == 0)
+        set_channel('{160, 800, 260, -120}, signal.delay, 1);
+      else
+        set_channel('{160, 900, 260, -120}, signal.delay, 1);
+      last = next_sync_decision();
+      while (last - CORE_SAMPLES - LAGS + 1 - 64 < stream.size())
+        last += longint'(current.framer.period) * SYMBOL_SAMPLES;
+      sync_start = last - CORE_SAMPLES - LAGS + 1;
+      while (afe_count < sync_start)
+        @(posedge clk_core);
+      reg_write(REG_EVENTS, 32'h7);
+      regs.events = 0;
+
+      // the write, aimed once the FIFO has taken the word of the last lag sample
+      while (load_cycle(current, last) < 0)
+        @(posedge clk_core);
+      load = load_cycle(current, last);
+      request = load - lead[attempt];
+      ended = current;
+      stop_run(current);
+      if (value[attempt]) begin
+        start_timing(afe_count, request);
+      end else begin
+        current.loss_expected = 1;
+        aim_request(request);
+        reg_write(REG_CTRL, 32'h0);
+        if (current.stop_cycle < 0)
+          current.stop_cycle = request_cycle + 1;
+      end
+      write_request = request_cycle;
+      if (write_request != request)
+        fail($sformatf("bench: cfg_req of the CTRL.run write aimed at cycle %0d came in %0d", request,
+                       write_request));
+      taken = load <= write_request + 1;
+
+      // PEAK and EVENTS once the search has ended, before a new run's first result
+      while (cycle <= load + 2)
+        @(posedge clk_core);
+      sync = ended.framer.syncs[$];
+      if (sync.symbol_start != sync_start || sync.peak == held || !sync.weak_peak)
+        fail($sformatf("bench: the sync symbol at %0d has peak %0d against %0d before it, weak %0d, model's last search at %0d",
+                       sync_start, sync.peak, held, sync.weak_peak, sync.symbol_start));
+      expected = taken ? sync.peak : held;
+      read_peak("after a CTRL.run write at a search's end", read);
+      if (read.value !== 32'(expected))
+        fail($sformatf("PEAK reads %0d after a write of %0d to CTRL.run with cfg_req %0d cycles before the load cycle of the sync symbol at %0d, expected %0d (its peak %0d, the one before %0d)",
+                       read.value, value[attempt], load - write_request, sync_start, expected, sync.peak,
+                       held));
+      else
+        note($sformatf("PEAK reads %0d after a write of %0d to CTRL.run with cfg_req %0d cycles before the load cycle, so the search was %0s",
+                       read.value, value[attempt], load - write_request, taken ? "taken" : "not taken"));
+      check_events(taken ? 3'b100 : 3'b000);
+      reg_write(REG_EVENTS, 32'h7);
+      regs.events = 0;
+
+      // timing again from a quick start; a run restarted by the write is stopped first
+      if (value[attempt]) begin
+        current.loss_expected = 1;
+        stop_run(current);
+        reg_write(REG_CTRL, 32'h0);
+        if (current.stop_cycle < 0)
+          current.stop_cycle = request_cycle + 1;
+      end
+      write_lock(40000);
+      start_quick();
+      wait_resolved();
+      wait_windows(1);
+    end
+  endtask
+
+  // Wait for a beat in the middle of a window burst
+  task automatic wait_mid_burst();
+    longint start;
+    start = cycle;
+    while (!(window_active && beats >= 60)) begin
+      if (cycle - start > 20000) begin
+        fail("bench: no window burst");
+        return;
+      end
+      @(posedge clk_core);
+    end
+  endtask
+
+  // Timing restarted one symbol before a sync symbol, so that a data symbol is searched before
+  // the lock, and PEAK read around the lock's cfg_event. A read whose cfg_req comes three or more
+  // cycles before the event returns the data symbol's peak, a later one the lock symbol's.
+  task automatic meet_lock_event();
+    longint origin_offset;
+    longint event_delay;
+    int spacing;
+    bit met[int];
+    origin_offset = -3;
+    event_delay = -1;
+    spacing = 4;
+    record_samples = 1;
+    for (int attempt = 0; attempt < 16 && !(met.exists(2) && met.exists(3)); attempt++) begin
+      longint at;
+      longint last;
+      longint predicted;
+      longint limit;
+      longint lock_event;
+      int target;
+      int index;
+      int previous_peak;
+      int lock_peak;
+      int carried[$];
+      string offsets;
+      peak_read read;
+      peak_read reads[$];
+      sync_t lock;
+
+      // restart from a data symbol
+      at = quick_start(afe_count + 400 + SYMBOL_SAMPLES) - SYMBOL_SAMPLES;
+      while (afe_count < at)
+        @(posedge clk_core);
+      stop_run(current);
+      start_timing(afe_count);
+      read_peak("after CTRL.run", read);
+
+      // reads from a few spacings before the predicted event until just after the event
+      last = current.request_count + origin_offset + SYMBOL_SAMPLES + CORE_SAMPLES + LAGS - 1;
+      limit = cycle + 4000;
+      while (afe_count <= last && cycle < limit)
+        @(posedge clk_core);
+      target = attempt % 2 == 0 ? 3 : 2;
+      predicted = event_delay < 0 ? -1 : sample_cycle[last] + event_delay;
+      if (predicted >= 0)
+        while (cycle < predicted - target - 2 * spacing - 2)
+          @(posedge clk_core);
+      do begin
+        read_peak("near the lock", read);
+        if (reads.size() > 0)
+          spacing = int'(read.request_cycle - reads[$].request_cycle);
+        reads.push_back(read);
+      end while ((current.lock_event_cycle < 0 || read.request_cycle <= current.lock_event_cycle + 1)
+                 && cycle < limit);
+      lock_event = current.lock_event_cycle;
+      wait_resolved();
+      if (!current.resolved || lock_event < 0) begin
+        fail("bench: the restarted lane did not lock");
+        break;
+      end
+
+      // the lock symbol and the peak before it
+      index = lock_index(current.framer);
+      lock = current.framer.syncs[index];
+      lock_peak = lock.peak;
+      if (index > 0) begin
+        previous_peak = current.framer.syncs[index - 1].peak;
+      end else begin
+        if (peak_choices(current.previous, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, carried) != 1
+            || carried.size() != 1) begin
+          fail("bench: the peak before the lock is not known");
+          break;
+        end
+        previous_peak = carried[0];
+      end
+
+      // each read against the event
+      offsets = "";
+      foreach (reads[i]) begin
+        longint ahead;
+        int expected;
+        ahead = lock_event - reads[i].request_cycle;
+        expected = ahead >= 3 ? previous_peak : lock_peak;
+        offsets = {offsets, $sformatf(" %0d", ahead)};
+        if (reads[i].value !== 32'(expected))
+          fail($sformatf("PEAK read with cfg_req %0d cycles before the lock's cfg_event is %0d, expected %0d (peak before the lock %0d, at the lock %0d)",
+                         ahead, reads[i].value, expected, previous_peak, lock_peak));
+        if (previous_peak != lock_peak && (ahead == 2 || ahead == 3))
+          met[int'(ahead)] = 1;
+      end
+      note($sformatf("attempt %0d: lock's cfg_event in cycle %0d (predicted %0d), peak %0d before, %0d at the lock, reads with cfg_req this many cycles before it:%s",
+                     attempt, lock_event, predicted, previous_peak, lock_peak, offsets));
+      if (previous_peak == lock_peak)
+        note("bench: the peaks before and at the lock are equal, so this attempt shows nothing");
+
+      // the next attempt's prediction
+      origin_offset = current.origin - current.request_count;
+      event_delay = lock_event - sample_cycle[lock.symbol_start + CORE_SAMPLES + LAGS - 1];
+      wait_windows(1);
+    end
+    record_samples = 0;
+    sample_cycle.delete();
+    if (!(met.exists(2) && met.exists(3)))
+      fail($sformatf("bench: no reads met the lock's cfg_event at both 3 and 2 cycles (%0d, %0d)",
+                     met.exists(3), met.exists(2)));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
 
   // Model against hand-calculated values
@@ -1676,6 +2309,9 @@
     logic [31:0] request[$];
     str_tap_store store;
     str_tap_store saved;
+    str_lane_regs lane;
+    logic [31:0] rdata;
+    int saved_peak;
 
     note("model: training PRBS");
     signs = training_signs(1);
@@ -1737,13 +2373,41 @@
       fail($sformatf("lock at %0d after %0d moves, peak %0d, P %0d s %0d w %0d total %0d",
                      lock.symbol_start, framer.moves, lock.peak, lock.prefix, lock.start,
                      lock.window, framer.search.total));
+    if (framer.peak != 250000 || framer.syncs[0].peak != 0)
+      fail($sformatf("PEAK after the lock %0d, after the first symbol %0d, expected 250000 and 0",
+                     framer.peak, framer.syncs[0].peak));
+
+    // the symbol after the lock symbol, training at half amplitude: peak 62500, not taken
+    for (int n = 0; n < CORE_SAMPLES; n++)
+      x.samples[1680 + n] = signs[n] ? -500 : 500;
+    search = new(32, 10, 192);
+    search.run(x, 1664, signs);
+    if (search.peak != 62500)
+      fail($sformatf("bench: the symbol after the lock symbol has peak %0d, not 62500", search.peak));
+    if (!framer.step(x) || framer.peak != 250000 || framer.syncs.size() != 3 || framer.windows.size() != 1)
+      fail($sformatf("PEAK %0d after the symbol after the lock, %0d results taken, %0d windows; expected 250000, 3 and 1",
+                     framer.peak, framer.syncs.size(), framer.windows.size()));
     for (int n = 3000; n < 4000; n++)
       x.push(n % 2000);
     while (framer.step(x)) begin
     end
+    if (framer.peak != framer.syncs[$].peak || framer.syncs.size() != 5)
+      fail($sformatf("PEAK %0d after %0d searches, the last one's peak %0d", framer.peak,
+                     framer.syncs.size(), framer.syncs[$].peak));
+    if (framer.syncs[3].symbol_start != 2208 || !framer.syncs[3].weak_peak || framer.syncs[3].peak != 0)
+      fail("the sync symbol of zeros after the lock is not weak with peak 0");
+    if (framer.syncs[4].symbol_start != 3296 || framer.syncs[4].peak == 0)
+      fail("the second sync symbol after the lock is not searched");
     if (framer.windows.size() < 1 || framer.windows[0].first != 1676
         || framer.windows[0].symbol_start != 1664)
       fail("first window after the lock is not at sample 1676");
+    saved_peak = framer.peak;
+    framer.run(0);
+    if (framer.peak != saved_peak)
+      fail("PEAK not kept over a new run");
+    framer.reset();
+    if (framer.peak != 0)
+      fail("PEAK not cleared by a reset");
     framer = new(32);
     framer.configure(1, 10, 192, 40000, 2);
     framer.run(0);
@@ -1848,7 +2512,7 @@
       fail("LANE_EN write response");
     request = '{request_header(OP_READ_REG, 3, 1, TOP_ID)};
     top.respond(request, response);
-    if (response.size() != 2 || response[0] !== 32'h9E00_0000 || response[1] !== 32'h5354_0100)
+    if (response.size() != 2 || response[0] !== 32'h9E00_0000 || response[1] !== 32'h5354_0101)
       fail("ID read response");
     request = '{request_header(OP_READ_REG, 1, 0, REG_STATUS)};
     top.respond(request, response);
@@ -1874,6 +2538,29 @@
     top.respond(request, response);
     if (response[0] !== 32'hA000_0001)
       fail("unknown operation");
+    top.lanes[0].peak = 18'h1_5A5A;
+    request = '{request_header(OP_READ_REG, 0, 0, REG_PEAK)};
+    top.respond(request, response);
+    if (response.size() != 2 || response[0] !== 32'h9000_0800 || response[1] !== 32'h0001_5A5A)
+      fail("PEAK read response");
+    request = '{request_header(OP_WRITE_REG, 2, 0, REG_PEAK), 32'h0};
+    top.respond(request, response);
+    if (response.size() != 1 || response[0] !== 32'hA800_0801)
+      fail("write to PEAK");
+    request = '{request_header(OP_READ_REG, 0, 0, 8'h09)};
+    top.respond(request, response);
+    if (response.size() != 1 || response[0] !== 32'hA000_0901)
+      fail("read of lane address 0x09");
+    lane = new;
+    lane.peak = 18'h2_0001;
+    if (lane.access(1, REG_PEAK, 32'h0, rdata) !== ERR_ACCESS || lane.peak != 18'h2_0001
+        || lane.access(0, REG_PEAK, 32'h0, rdata) !== ERR_NONE || rdata !== 32'h0002_0001
+        || lane.access(0, 8'h09, 32'h0, rdata) !== ERR_ACCESS
+        || lane.access(1, 8'h09, 32'h0, rdata) !== ERR_ACCESS)
+      fail("PEAK in the lane register model");
+    lane.reset();
+    if (lane.peak != 0 || str_lane_regs::mask(REG_PEAK) !== 32'h0003_FFFF)
+      fail("PEAK reset value or mask");
 
     note("model: test signal");
     x = new;
@@ -1924,7 +2611,7 @@
     reg_expect(REG_EPOCH, 0);
     reg_write(REG_EVENTS, 32'h0000_0007);
     reg_expect(REG_EVENTS, 0);
-    for (int addr = 8; addr < 256; addr += 31) begin
+    for (int addr = 9; addr < 256; addr += 31) begin
       cfg_access(0, 0, addr, 0, 64'h0, error, rdata);
       if (error !== ERR_ACCESS)
         fail($sformatf("read of address 0x%h: error 0x%h", addr, error));
@@ -1933,6 +2620,11 @@
         fail($sformatf("write of address 0x%h: error 0x%h", addr, error));
     end
 
+    note("PEAK: read-only, 0 from reset");
+    reg_expect(REG_PEAK, 0);
+    reg_write(REG_PEAK, 32'h0003_FFFF);
+    reg_expect(REG_PEAK, 0);
+
     note("tap store");
     load_taps(32767);
     check_all_taps();
@@ -1966,6 +2658,87 @@
     cfg_scramble = 0;
   endtask
 
+  // PEAK through acquisition, lock, weak syncs, a loss of timing, new runs and resets
+  task automatic test_peak();
+    peak_read read;
+    note("PEAK: a data symbol searched, then the lock and the syncs after it");
+    standard_lane(6000);
+    start_timing(quick_start(afe_count + 400 + SYMBOL_SAMPLES) - SYMBOL_SAMPLES);
+    read_peak("after CTRL.run", read);
+    watch_acquisition(100, 60000);
+    watch_symbols(2 * lane_period, 90, "while locked");
+
+    note("PEAK after weak syncs, with LOCK.threshold above every peak");
+    away_from_search();
+    write_lock(262143);
+    set_channel('{160, 700, 260, -120}, signal.delay, 1);
+    watch_symbols(lane_period + 1, 120, "after a weak sync");
+    away_from_search();
+    read_peak("after a weak sync", read);
+    note($sformatf("PEAK reads %0d after a weak sync of peak %0d", read.value,
+                   current.framer.syncs[$].peak));
+    if (!current.framer.syncs[$].weak_peak)
+      fail("bench: the last sync symbol was not weak");
+    check_events(3'b100);
+    reg_write(REG_EVENTS, 32'h4);
+    regs.events = 0;
+    write_lock(40000);
+    set_channel('{160, 900, 260, -120}, signal.delay, 1);
+    watch_symbols(lane_period + 1, 120, "after the weak syncs");
+
+    note("PEAK kept over a loss of timing");
+    away_from_search();
+    read_peak("before rst_smp_n", read);
+    pulse_reset(0, 1);
+    expect_loss(1);
+    read_peak("after a loss of timing", read);
+    note($sformatf("PEAK reads %0d after the loss of timing", read.value));
+
+    note("PEAK kept over new runs, and read as the lock's cfg_event comes");
+    meet_lock_event();
+
+    note("PEAK kept when timing stops during a sync symbol's search");
+    stop_in_search();
+
+    note("PEAK around a CTRL.run write at the end of a sync symbol's search");
+    write_at_search();
+
+    note("PEAK cleared by rst_core_n alone in a window burst");
+    away_from_search();
+    read_peak("before rst_core_n", read);
+    note($sformatf("PEAK reads %0d before the reset", read.value));
+    if (current.framer.peak == 0)
+      fail("bench: the model's peak is 0 before the reset");
+    wait_mid_burst();
+    pulse_reset(1, 0);
+    expect_peak_cleared("rst_core_n alone");
+    restart_after_core_reset();
+    start_quick();
+    wait_resolved();
+    wait_windows(2);
+
+    note("PEAK cleared by cfg_lane_en low in a window burst");
+    away_from_search();
+    read_peak("before cfg_lane_en low", read);
+    note($sformatf("PEAK reads %0d before the lane is disabled", read.value));
+    if (current.framer.peak == 0)
+      fail("bench: the model's peak is 0 before the lane is disabled");
+    wait_mid_burst();
+    lane_disable(16);
+    expect_peak_cleared("cfg_lane_en low");
+    restart_after_core_reset();
+    start_quick();
+    wait_resolved();
+    wait_windows(2);
+    drain_tones();
+    note($sformatf("%0d PEAK reads judged, %0d of them with one value allowed, %0d values, %0d after the symbol after a lock",
+                   peak_judged, peak_single, peak_seen.num(), peak_past_lock));
+    if (peak_single < 20 || peak_seen.num() < 4)
+      fail("bench: too few PEAK reads with one expected value");
+    if (peak_past_lock == 0)
+      fail("bench: no PEAK read after the search of the symbol after a lock");
+  endtask
+
   // Lock, streaming with taps, start changes and weak syncs that keep the timing
   task automatic test_lock();
     new_signal(4, 1000, 700);
@@ -2028,6 +2801,7 @@
   // Acquisition from an arbitrary phase before a sync symbol
   task automatic test_acquire();
     longint at;
+    peak_read read;
     afe_gap_percent = seed % 2 == 0 ? 6 : 0;
     afe_random = new(32'(seed) + 32'd5);
     new_signal(2 + seed % 3, 1000, 700);
@@ -2037,7 +2811,7 @@
     at = afe_count + 600 + random.range(0, lane_period * SYMBOL_SAMPLES - 1);
     note($sformatf("superframe of %0d symbols, run at sample %0d", lane_period, at));
     start_timing(at);
-    wait_resolved(200000);
+    watch_acquisition(150, 200000);
     if (current.resolved) begin
       sync_t lock;
       bit on_sync;
@@ -2056,9 +2830,18 @@
       if (!on_sync)
         fail("bench: the lock is not on a sync symbol's main path");
     end
+    away_from_search();
+    read_peak("after the lock", read);
+    read_past_lock();
     wait_windows(3 * (lane_period - 1) + 2);
     drain_tones();
     check_events(3'b000);
+    note($sformatf("%0d PEAK reads judged, %0d values, %0d after the symbol after the lock", peak_judged,
+                   peak_seen.num(), peak_past_lock));
+    if (peak_seen.num() < 3)
+      fail($sformatf("bench: PEAK took only %0d values during acquisition", peak_seen.num()));
+    if (peak_past_lock == 0)
+      fail("bench: no PEAK read after the search of the symbol after the lock");
   endtask
 
   // Search results with a full-scale main lag and sidelobes, then every lag at full scale
@@ -2567,6 +3350,8 @@
         fail($sformatf("%0d windows were never judged against the model", windows_pending.size()));
       if (eq_pending.size() > 0)
         fail($sformatf("%0d equalized tones were never judged against the model", eq_pending.size()));
+      if (peak_reads.size() > 0)
+        fail($sformatf("%0d PEAK reads were never judged against the model", peak_reads.size()));
       if (current_resolved() && !current_lost()) begin
         int missing;
         missing = 0;
@@ -2600,6 +3385,12 @@
     end
     note($sformatf("%0d windows checked (%0d overrun), %0d equalized tones checked, %0d status events, %0d rotations",
                    windows_checked, windows_overrun, eq_checked, event_count, rotations_applied));
+    if (peak_judged + peak_dropped > 0)
+      note($sformatf("%0d PEAK reads judged (%0d with one value allowed), %0d left unjudged", peak_judged,
+                     peak_single, peak_dropped));
+    if (load_delay_checks > 0)
+      note($sformatf("%0d locks loaded %0d cycles after the FIFO took the word of their last lag sample",
+                     load_delay_checks, load_delay));
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -2634,7 +3425,10 @@
              smp_period);
     case (test_name)
       "model": test_model();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        test_peak();
+      end
       "lock": test_lock();
       "acquire": test_acquire();
       "search": test_search();
