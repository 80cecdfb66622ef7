// Lane testbench

`timescale 1ns/1ps

// Rises of the lane's gated clocks, from the watches that
// tb/clock_watch/str_lane_watch.sv binds into the clock gate cells and the SRAM
// macros. The sign-off bench keeps to the ports and is built without them;
// make clock-watch builds it with them and runs it with +clock_watch, which
// then requires them.

package str_lane_clock_watch;
  localparam int ENTRY = 0;
  localparam int CORRELATOR = 1;

  int kind_of_watch[$];
  int unnamed = 0;
  int rise_watch[$];
  realtime rise_time[$];

  function automatic int attach(string path, bit macro);
    int kind;
    kind = -1;
    for (int i = 0; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_entry_gate")
        kind = ENTRY;
      if (path.substr(i, i + 10) == "u_corr_gate")
        kind = CORRELATOR;
    end
    if (macro)
      kind = ENTRY;
    if (kind < 0)
      unnamed++;
    kind_of_watch.push_back(kind);
    return kind_of_watch.size() - 1;
  endfunction

  function automatic int count(int kind);
    int total;
    total = 0;
    foreach (kind_of_watch[i])
      if (kind_of_watch[i] == kind)
        total++;
    return total;
  endfunction

  function automatic void rise(int watch, realtime at);
    rise_watch.push_back(watch);
    rise_time.push_back(at);
  endfunction
endpackage


module str_lane_tb;
  import str_model_pkg::*;

  // Must equal the lane's default LAGS, which the bench leaves as it is
  localparam int LAGS = 24;

  localparam int RING_SAMPLES = 1024;
  // Where lane sample 0 may lie around the CTRL.run write, in samples
  localparam int ORIGIN_BEFORE = 12;
  localparam int ORIGIN_AFTER = 48;
  // A lock is reported within this many samples of its symbol's last lag sample
  localparam int REPORT_SAMPLES = 600;
  localparam int LATENCY_LIMIT = 8;
  localparam real RESET_NS = 128.0;
  // A loss of timing counts as a full write buffer within 8 words of its 40
  localparam int BUFFER_WORDS = 40;
  localparam int BUFFER_SLACK = 8;
  // While locked the correlator clock is stopped from sample CORR_STOP of a superframe to CORR_LEAD
  // samples before the next sync symbol, and from one symbol later in the superframe of the lock;
  // CORR_LAG samples may be on their way into the lane
  localparam int CORR_STOP = 700;
  localparam int CORR_LEAD = 16;
  localparam int CORR_LAG = 48;
  // A search has ended, and PEAK holds its peak if the lane took the result, before the AFE
  // delivers sample PEAK_LOAD_BY of its symbol
  localparam int PEAK_LOAD_BY = 600;
  // Recent samples whose crossing cycle is kept, for the load cycle of each search
  localparam int WORD_RING = 65536;

  // ---------------------------------------------------------------------------
  // Ports

  logic        clk_core = 0;
  logic        clk_smp = 0;
  logic        rst_core_n = 1;
  logic        rst_smp_n = 1;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [9:0]  scan_in = 0;
  logic [9:0]  scan_out;
  logic [11:0] afe_data = 0;
  logic        afe_valid = 0;
  logic        win_request;
  logic        win_grant = 0;
  logic [47:0] win_data;
  logic        win_valid;
  logic        win_ready = 0;
  logic        win_last;
  logic        win_overrun;
  logic [31:0] tone_data = 0;
  logic [7:0]  tone_index = 0;
  logic        tone_valid = 0;
  logic        tone_ready;
  logic [25:0] eq_data;
  logic [7:0]  eq_index;
  logic [1:0]  eq_flags;
  logic        eq_valid;
  logic        eq_ready = 0;
  logic [1:0]  cfg_lane_index = 2'd2;
  logic        cfg_lane_en = 0;
  logic        cfg_alive;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic        cfg_tap = 0;
  logic [7:0]  cfg_addr = 0;
  logic [7:0]  cfg_epoch = 0;
  logic [63:0] cfg_wdata = 0;
  logic        cfg_ack;
  logic [7:0]  cfg_error;
  logic [63:0] cfg_rdata;
  logic        cfg_event;
  logic [31:0] cfg_status;

  str_lane dut (.*);

  // ---------------------------------------------------------------------------
  // Bench records

  // A window as received at win_
  class received_window;
    int run_id;
    int number;
    logic [47:0] beats[WINDOW_BEATS];
    longint counts[WINDOW_BEATS];
    bit overrun;
    longint grant_cycle;
    longint end_cycle;
  endclass

  // Tones of one window from the stand-in FFT
  class tone_window;
    int run_id;
    int number;
    cplx_t tones[TONES];
    longint ready_cycle;
  endclass

  // A tone taken at tone_
  class sent_tone;
    int run_id;
    int number;
    int k;
    cplx_t y;
    cplx_t yp;
    longint cycle;
    longint eq_low_mark;
  endclass

  // An output taken at eq_
  class eq_output;
    sent_tone tone;
    logic [25:0] data;
    logic [1:0] flags;
    longint cycle;
  endclass

  // One tap word and the epoch that it belongs to
  class tap_version;
    int tag;
    longint from;
    cplx_t w0;
    cplx_t w1;
  endclass

  class tap_chain;
    tap_version list[$];
  endclass

  // One start of timing and what the model makes of it
  class timing_run;
    int id;
    timing_run previous;
    longint request_count;
    longint ack_count;
    longint origin;
    longint stop_limit;
    longint stop_count;
    longint stop_cycle;
    longint lock_event_cycle;
    int after_lock_peak;
    int settled_peak[$];
    bit settled;
    bit resolved;
    bit failed;
    bit stopped;
    bit seen_acquiring;
    bit loss_expected;
    bit loss_seen;
    str_framer framer;
    str_framer candidates[$];
    longint candidate_origins[$];
    status_t candidate_status;
    int windows_received;
    int tuple_index;
    int syncs_seen;
    status_t start_tuple;
    int seed;
    int shift;
    int threshold;
    int lock;
    int period;
  endclass

  // A read of PEAK: the run in effect and the samples driven when cfg_req was raised
  class peak_read;
    timing_run run;
    longint count;
    longint request_cycle;
    logic [31:0] value;
    string what;
  endclass

  // ---------------------------------------------------------------------------
  // Bench state

  real core_period = 7.5;
  real smp_period = 8.0;
  string test_name = "lock";
  int seed = 1;
  int errors = 0;
  bit finished = 0;
  str_random random;

  longint cycle = 0;
  longint afe_count = 0;
  longint smp_taken = 0;
  realtime word_edge_time = 0;
  int afe_gap_percent = 0;
  bit afe_enable = 0;
  longint afe_hold_at = -1;
  str_random afe_random;

  str_stream stream;
  str_signal signal;
  str_lane_regs regs;
  int channel_main = 0;
  int lane_seed = 1;
  int lane_period = 4;

  timing_run runs[$];
  timing_run current;
  status_t known_tuple;
  bit core_reset_since_run = 0;
  bit checks_on = 0;

  // cfg_ bus
  int cfg_outstanding = 0;
  int ack_count = 0;
  logic [7:0] ack_error;
  logic [63:0] ack_rdata;
  longint ack_cycle;
  bit cfg_scramble = 0;
  int event_count = 0;
  status_t status_log[$];
  status_t last_status;
  logic [31:0] status_seen = 0;
  longint status_change_cycle = -1;
  int quiet_cycles = 0;

  // lane enable and alive
  int enabled_edges = 0;
  int disabled_edges = 0;

  // windows
  bit window_active = 0;
  int beats = 0;
  received_window rx;
  int grant_countdown = -1;
  int grant_delay_min = 0;
  int grant_delay_max = 0;
  int late_grant_every = 0;
  int late_grant_phase = 0;
  int late_grant_cycles = 384;
  int grant_delay_for[int];
  int ready_drop_percent = 0;
  int stall_window = -1;
  int stall_beat = 0;
  int stall_cycles = 0;
  int stall_left = 0;
  bit win_hold = 0;
  logic [49:0] win_hold_value;
  received_window windows_pending[$];
  // write buffer estimate: words in, minus cycles without a window beat
  int buffer_estimate = 0;
  int buffer_peak = 0;
  longint buffer_high_cycle = -1000;
  int buffer_high_value = 0;
  longint words_in = 0;
  int windows_checked = 0;
  int windows_overrun = 0;
  int loss_grace = 0;
  // The lane may finish a beat or a tone in the cycles before cfg_lane_en takes effect
  longint quiet_until = 0;
  received_window received_log[$];
  // A grant in this cycle if win_request was high in the cycle before, whatever the hold
  longint grant_aim = -1;

  // tones and equalized tones
  int fft_latency_min = 140;
  int fft_latency_max = 260;
  int tone_gap_percent = 0;
  bit tones_held = 0;
  tone_window tone_queue[$];
  int tone_next = 0;
  sent_tone sent_tones[$];
  eq_output eq_pending[$];
  int eq_ready_percent = 100;
  longint eq_low_count = 0;
  bit eq_hold = 0;
  logic [35:0] eq_hold_value;
  int eq_checked = 0;
  int eq_saturated = 0;
  int latency_worst = -1;
  int latency_samples = 0;

  // taps in effect
  tap_chain chains[TONES];
  int store_epoch = 0;
  int rotation_delta[int];
  int rotations_applied = 0;
  int clipped_taps = 0;

  // debug prints
  bit trace = 0;
  bit trace_windows = 0;
  initial begin
    trace = $test$plusargs("trace");
    trace_windows = $test$plusargs("trace_windows");
  end

  // start changes merged into one rotation, and the epoch that each window between them took
  bit merge_armed = 0;
  int merges = 0;
  int merged_alternative[longint];
  int merged_choice[longint];

  // realignment timing
  int reported_epoch = 0;
  longint last_tone_cycle_for[int];
  bit tone_ready_before = 0;
  longint tone_ready_rises[$];
  longint status_cycle_for[int];
  longint first_eq_cycle_for[int];
  longint decision_cycle_for[int];
  bit status_timing_check = 0;

  // PEAK reads and the cycles of the cfg_req and the AFE samples that they are judged by
  peak_read peak_reads[$];
  int peak_judged = 0;
  int peak_single = 0;
  int peak_dropped = 0;
  int peak_past_lock = 0;
  bit peak_seen[int];
  longint request_cycle = -1;
  longint request_count = 0;
  bit record_samples = 0;
  longint sample_cycle[longint];

  // For each recent sample, the clk_core cycle at the clk_smp edge two after the one that took it
  // from the port, where the FIFO's write pointer moves if the sample ends a word; and the delay
  // from there to the load cycle of a search that ends in that word, measured at each lock
  longint word_sample[WORD_RING];
  longint word_cycle[WORD_RING];
  longint port_sample[3] = '{-1, -1, -1};
  longint load_delay = -1;
  int load_delay_checks = 0;
  initial
    foreach (word_sample[i])
      word_sample[i] = -1;

  // ---------------------------------------------------------------------------
  // Messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] MISS: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and the AFE

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Start clk_smp at an odd phase so that its edges never meet clk_core's
  initial begin
    #(smp_period * 0.3819660113);
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  // Count FIFO words from the last reset of the write side
  always @(posedge clk_smp) begin
    if (port_sample[2] >= 0) begin
      word_sample[port_sample[2] % WORD_RING] = port_sample[2];
      word_cycle[port_sample[2] % WORD_RING] = cycle;
    end
    port_sample[2] = port_sample[1];
    port_sample[1] = afe_valid === 1'b1 ? afe_count - 1 : -1;
    if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1)
      smp_taken = 0;
    else if (afe_valid === 1'b1) begin
      smp_taken++;
      if (smp_taken % 4 == 0)
        word_edge_time = $realtime;
    end
    if (afe_enable && signal != null && (afe_hold_at < 0 || afe_count < afe_hold_at)
        && (afe_gap_percent == 0 || afe_random.range(0, 99) >= afe_gap_percent)) begin
      while (stream.size() <= afe_count)
        signal.next_symbol(stream);
      afe_data <= 12'(stream.at(afe_count));
      afe_valid <= 1;
      if (record_samples)
        sample_cycle[afe_count] = cycle;
      afe_count++;
    end else begin
      afe_valid <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Taps in effect

  function automatic void taps_reset();
    for (int k = 0; k < TONES; k++)
      chains[k] = new;
    store_epoch = 0;
    rotation_delta.delete();
  endfunction

  function automatic tap_version tap_now(int k);
    for (int i = chains[k].list.size() - 1; i >= 0; i--)
      if (chains[k].list[i].tag == store_epoch)
        return chains[k].list[i];
    return null;
  endfunction

  function automatic void tap_written(int k, int tag, longint at, logic [63:0] word);
    tap_version version;
    version = new;
    version.tag = tag;
    version.from = at;
    version.w0 = unpack_cplx16(word[31:0]);
    version.w1 = unpack_cplx16(word[63:32]);
    chains[k].list.push_back(version);
  endfunction

  // Rotate the model's taps into the next epoch once the lane shows that it has
  function automatic bit rotate_model();
    int next;
    int delta;
    int clipped;
    next = (store_epoch + 1) % 256;
    if (!rotation_delta.exists(next))
      return 0;
    delta = rotation_delta[next];
    clipped = 0;
    for (int k = 0; k < TONES; k++) begin
      tap_version old;
      tap_version version;
      bit clip;
      old = tap_now(k);
      if (old == null)
        continue;
      version = new;
      version.tag = next;
      version.from = -1;
      version.w0 = rotate_tap(old.w0, phase_index(k, delta), clip);
      clipped += clip;
      version.w1 = rotate_tap(old.w1, phase_index(k - 1, delta), clip);
      clipped += clip;
      chains[k].list.push_back(version);
    end
    store_epoch = next;
    rotations_applied++;
    clipped_taps += clipped;
    note($sformatf("model taps rotated for a start change of %0d samples, epoch %0d, %0d parts limited",
                   delta, next, clipped));
    return 1;
  endfunction

  // Bring the model's taps to the given epoch if the lane is there
  function automatic void follow_epoch(int epoch);
    int steps;
    steps = 0;
    while (store_epoch != epoch % 256 && steps < 4) begin
      if (!rotate_model())
        return;
      steps++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor: cfg_, win_, tone_ and eq_

  function automatic void check_reset_outputs();
    if (rst_core_n === 1'b1 && cfg_lane_en === 1'b1) begin
      enabled_edges++;
      disabled_edges = 0;
    end else begin
      enabled_edges = 0;
      disabled_edges++;
    end
    if (!checks_on)
      return;
    if ((rst_core_n === 1'b0 || disabled_edges >= 3) && cfg_alive !== 1'b0)
      fail("cfg_alive is not low while the lane is in reset");
    if (enabled_edges >= 5 && cfg_alive !== 1'b1)
      fail($sformatf("cfg_alive is %b %0d cycles after reset ended", cfg_alive, enabled_edges - 1));
    if (cfg_alive !== 1'b1) begin
      if (tone_ready !== 1'b0)
        fail("tone_ready is not low while cfg_alive is low");
      if (win_request !== 1'b0)
        fail("win_request is not low while cfg_alive is low");
    end
    if (cfg_alive === 1'b1) begin
      if ($isunknown({win_request, win_valid, tone_ready, eq_valid, cfg_ack, cfg_event}))
        fail($sformatf("control outputs unknown while the lane is alive: win_request %b, win_valid %b, tone_ready %b, eq_valid %b, cfg_ack %b, cfg_event %b",
                       win_request, win_valid, tone_ready, eq_valid, cfg_ack, cfg_event));
    end
  endfunction

  function automatic void monitor_cfg();
    status_t status;
    if (cfg_req === 1'b1) begin
      if (cfg_outstanding != 0)
        fail("bench: cfg_req with an access outstanding");
      cfg_outstanding++;
      request_cycle = cycle;
      request_count = afe_count;
      if (cfg_write === 1'b1 && cfg_tap === 1'b0 && cfg_addr === 8'(REG_CTRL))
        ctrl_written(cfg_wdata[0]);
    end
    if (cfg_ack === 1'b1 && checks_on) begin
      if (cfg_outstanding == 0) begin
        fail("cfg_ack without an outstanding access");
      end else begin
        cfg_outstanding--;
        ack_error = cfg_error;
        ack_rdata = cfg_rdata;
        ack_cycle = cycle;
        ack_count++;
      end
    end

    if (cfg_event === 1'b1 && cfg_alive === 1'b1 && checks_on && quiet_cycles > 2 && cfg_status === status_seen)
      fail($sformatf("cfg_event with the status word unchanged at %h", cfg_status));

    // A status change is followed by cfg_event in the same or the next cycle
    if (cfg_alive !== 1'b1) begin
      quiet_cycles = 0;
      status_change_cycle = -1;
    end else begin
      quiet_cycles++;
      if (cfg_event === 1'b1)
        status_change_cycle = -1;
      if (cfg_status !== status_seen && quiet_cycles > 2 && cfg_event !== 1'b1)
        status_change_cycle = cycle;
      if (status_change_cycle >= 0 && cycle - status_change_cycle > 1 && checks_on) begin
        fail($sformatf("status word changed to %h without cfg_event", cfg_status));
        status_change_cycle = -1;
      end
    end
    status_seen = cfg_status;

    if (cfg_event !== 1'b1 || cfg_alive !== 1'b1 || !checks_on)
      return;
    status = unpack_status(cfg_status);
    event_count++;
    status_log.push_back(status);
    last_status = status;
    note($sformatf("status: state %0d, P %0d, s %0d, w %0d, epoch %0d", status.state,
                   status.prefix, status.start, status.window, status.epoch));
    if (!status_cycle_for.exists(status.epoch))
      status_cycle_for[status.epoch] = cycle;
    if (status.epoch != reported_epoch) begin
      regs.realigned();
      reported_epoch = status.epoch;
    end
    if (current != null) begin
      if (status.state == STATE_ACQUIRING)
        current.seen_acquiring = 1;
      if (status.state == STATE_LOCKED && current.seen_acquiring && current.lock_event_cycle < 0)
        current.lock_event_cycle = cycle;
      if (status.state == STATE_LOCKED && !current.resolved && !current.failed
          && current.candidates.size() == 0)
        resolve(current, status);
      else if (status.state == STATE_LOCKED && current.resolved)
        check_tuple(current, status);
      if (status.state == STATE_IDLE && current.seen_acquiring && !current.loss_seen) begin
        if (!current.loss_expected && cycle - buffer_high_cycle < 64) begin
          fail($sformatf("the lane lost timing with its write buffer estimated at %0d words %0d cycles before",
                         buffer_high_value, cycle - buffer_high_cycle));
        end else if (!current.loss_expected) begin
          fail($sformatf("the lane stopped timing with no cause (write buffer estimate at most %0d words)",
                         buffer_peak));
        end
        if (current.stop_cycle < 0)
          current.stop_cycle = cycle - 3;
        stop_run(current);
        current.loss_seen = 1;
        loss_grace = 3;
      end
    end
    if (status.state == STATE_LOCKED)
      follow_epoch(status.epoch);
  endfunction

  // Window grant, beats and win_ready
  function automatic void receive_window();
    if (win_hold && checks_on) begin
      if (win_valid !== 1'b1)
        fail("win_valid fell before its beat was taken");
      else if ({win_data, win_last, win_overrun} !== win_hold_value)
        fail("win_ data changed before its beat was taken");
    end
    win_hold = win_valid === 1'b1 && win_ready !== 1'b1;
    win_hold_value = {win_data, win_last, win_overrun};

    if (loss_grace > 0)
      loss_grace--;
    else if (checks_on && current_lost() && win_request === 1'b1)
      fail("win_request is high after loss of timing");

    if (win_valid === 1'b1 && win_ready === 1'b1) begin
      if (!window_active) begin
        if (checks_on && cycle > quiet_until)
          fail("window beat without a grant");
      end else begin
        rx.beats[beats] = win_data;
        rx.counts[beats] = afe_count;
        if (win_last !== (beats == WINDOW_BEATS - 1))
          fail($sformatf("win_last is %b on beat %0d", win_last, beats));
        beats++;
        if (win_last === 1'b1 || beats == WINDOW_BEATS) begin
          rx.overrun = win_overrun === 1'b1;
          rx.end_cycle = cycle;
          window_active = 0;
          window_done(rx);
        end
      end
    end
  endfunction

  function automatic void estimate_buffer(bit beat_taken);
    while (words_in < afe_count / 4) begin
      words_in++;
      buffer_estimate++;
    end
    if (!beat_taken && buffer_estimate > 0)
      buffer_estimate--;
    if (buffer_estimate > buffer_peak)
      buffer_peak = buffer_estimate;
    if (buffer_estimate >= BUFFER_WORDS - BUFFER_SLACK) begin
      buffer_high_cycle = cycle;
      buffer_high_value = buffer_estimate;
    end
  endfunction

  function automatic int grant_delay(int number);
    if (grant_delay_for.exists(number))
      return grant_delay_for[number];
    if (late_grant_every > 0 && number % late_grant_every == late_grant_phase)
      return late_grant_cycles;
    if (grant_delay_max == 0)
      return 0;
    return random.range(grant_delay_min, grant_delay_max);
  endfunction

  function automatic void drive_window();
    if (!checks_on)
      return;
    win_grant <= 0;
    if (!window_active && grant_countdown < 0 && win_request === 1'b1 && current != null)
      if (!current_lost())
        grant_countdown = grant_delay(current.windows_received);
    if (grant_aim >= 0 && cycle == grant_aim - 1)
      grant_countdown = 0;
    if (grant_countdown == 0) begin
      grant_countdown = -1;
      if (win_request === 1'b1 && !window_active && current != null) begin
        win_grant <= 1;
        window_active = 1;
        beats = 0;
        rx = new;
        rx.run_id = current.id;
        rx.number = current.windows_received;
        rx.grant_cycle = cycle;
        current.windows_received++;
      end
    end else if (grant_countdown > 0) begin
      grant_countdown--;
    end

    if (stall_left > 0) begin
      win_ready <= 0;
      stall_left--;
    end else if (window_active && stall_window >= 0 && stall_window == rx.number
                 && beats == stall_beat) begin
      note($sformatf("win_ready low for %0d cycles at beat %0d of window %0d", stall_cycles,
                     stall_beat, rx.number));
      stall_window = -1;
      stall_left = stall_cycles - 1;
      win_ready <= 0;
    end else begin
      win_ready <= ready_drop_percent == 0 || random.range(0, 99) >= ready_drop_percent;
    end
  endfunction

  // Stand-in FFT: tone k is (sample 2k, sample 2k+1), scaled by 16
  function automatic void window_done(received_window window);
    tone_window tones;
    longint ready;
    windows_pending.push_back(window);
    received_log.push_back(window);
    if (window.overrun) begin
      windows_overrun++;
      note($sformatf("window %0d overrun, its tones dropped", window.number));
      return;
    end
    tones = new;
    tones.run_id = window.run_id;
    tones.number = window.number;
    for (int k = 0; k < TONES; k++) begin
      logic [47:0] beat;
      beat = window.beats[k / 2];
      tones.tones[k].re = signed_field(longint'(beat[24 * (k % 2) +: 12]), 12) * 16;
      tones.tones[k].im = signed_field(longint'(beat[24 * (k % 2) + 12 +: 12]), 12) * 16;
    end
    ready = cycle + random.range(fft_latency_min, fft_latency_max);
    if (tone_queue.size() > 0 && tone_queue[$].ready_cycle + TONES > ready)
      ready = tone_queue[$].ready_cycle + TONES;
    tones.ready_cycle = ready;
    tone_queue.push_back(tones);
  endfunction

  function automatic void drive_tones();
    if (tone_queue.size() == 0) begin
      tone_valid <= 0;
      return;
    end
    if (tone_valid === 1'b1 && tone_ready === 1'b1) begin
      sent_tone tone;
      tone = new;
      tone.run_id = tone_queue[0].run_id;
      tone.number = tone_queue[0].number;
      tone.k = tone_next;
      tone.y = tone_queue[0].tones[tone_next];
      tone.yp = tone_queue[0].tones[tone_next == 0 ? 0 : tone_next - 1];
      if (tone_next == 0)
        tone.yp = '{0, 0};
      tone.cycle = cycle;
      tone.eq_low_mark = eq_low_count;
      sent_tones.push_back(tone);
      tone_next++;
      if (tone_next == TONES) begin
        tone_next = 0;
        void'(tone_queue.pop_front());
      end
    end else if (tone_valid === 1'b1) begin
      return;
    end
    if (tone_queue.size() > 0 && cycle >= tone_queue[0].ready_cycle && !tones_held
        && (tone_gap_percent == 0 || random.range(0, 99) >= tone_gap_percent)) begin
      tone_data <= pack_cplx16(tone_queue[0].tones[tone_next]);
      tone_index <= 8'(tone_next);
      tone_valid <= 1;
    end else begin
      tone_valid <= 0;
    end
  endfunction

  function automatic void receive_eq();
    if (eq_hold && checks_on) begin
      if (eq_valid !== 1'b1)
        fail("eq_valid fell before its tone was taken");
      else if ({eq_data, eq_index, eq_flags} !== eq_hold_value)
        fail("eq_ data changed before its tone was taken");
    end
    eq_hold = eq_valid === 1'b1 && eq_ready !== 1'b1;
    eq_hold_value = {eq_data, eq_index, eq_flags};

    if (eq_valid === 1'b1 && eq_ready === 1'b1) begin
      if (sent_tones.size() == 0) begin
        if (checks_on && cycle > quiet_until)
          fail("eq_ output with no tone outstanding");
      end else begin
        eq_output out;
        out = new;
        out.tone = sent_tones.pop_front();
        out.data = eq_data;
        out.flags = eq_flags;
        out.cycle = cycle;
        if (eq_index !== 8'(out.tone.k))
          fail($sformatf("eq_index %0d, expected tone %0d", eq_index, out.tone.k));
        if (out.tone.eq_low_mark == eq_low_count) begin
          int latency;
          latency = int'(cycle - out.tone.cycle);
          latency_samples++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("tone %0d left eq_ %0d cycles after its transfer", out.tone.k, latency));
        end
        eq_pending.push_back(out);
      end
    end
    if (eq_ready !== 1'b1)
      eq_low_count++;
    if (checks_on)
      eq_ready <= eq_ready_percent >= 100 || random.range(0, 99) < eq_ready_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Model checks

  // Null-safe views of the current run
  function automatic bit current_lost();
    if (current == null)
      return 0;
    return current.stopped && current.loss_seen;
  endfunction

  function automatic bit current_resolved();
    if (current == null)
      return 0;
    return current.resolved;
  endfunction

  function automatic void stop_run(timing_run run);
    if (!run.stopped) begin
      run.stopped = 1;
      run.stop_limit = afe_count + 64;
      run.stop_count = afe_count;
    end
  endfunction

  // The cycle in which the FIFO takes the run's word that holds the given sample, or -1 if no
  // longer kept. The run's sample 0 begins a word.
  function automatic longint word_written(timing_run run, longint sample);
    longint word_end;
    if (run == null || !run.resolved || sample < run.origin)
      return -1;
    word_end = run.origin + (sample - run.origin) / 4 * 4 + 3;
    if (word_sample[word_end % WORD_RING] != word_end)
      return -1;
    return word_cycle[word_end % WORD_RING];
  endfunction

  // Load cycle of a run's search whose last lag sample is the given stream sample, or -1
  function automatic longint load_cycle(timing_run run, longint last);
    longint written;
    written = word_written(run, last);
    if (load_delay < 0 || written < 0)
      return -1;
    return written + load_delay;
  endfunction

  // The delay from the write of a word to the load, from a lock's cfg_event two cycles after its load
  function automatic void measure_load_delay(timing_run run, sync_t lock);
    longint written;
    longint delay;
    written = word_written(run, lock.symbol_start + CORE_SAMPLES + LAGS - 1);
    if (run.lock_event_cycle < 0 || written < 0)
      return;
    delay = run.lock_event_cycle - 2 - written;
    load_delay_checks++;
    if (load_delay < 0) begin
      load_delay = delay;
      note($sformatf("a search loads PEAK %0d cycles after the FIFO took the word of its last lag sample",
                     delay));
    end else if (delay != load_delay) begin
      fail($sformatf("bench: the lock at %0d loaded %0d cycles after the FIFO took its last word, not %0d",
                     lock.symbol_start, delay, load_delay));
    end
  endfunction

  // Tuple of the lane's status word after a run's search results
  function automatic bit tuple_equal(status_t a, status_t b);
    return a.epoch == b.epoch && a.prefix == b.prefix && a.start == b.start
        && a.window == b.window;
  endfunction

  function automatic status_t sync_tuple(sync_t sync);
    status_t tuple;
    tuple.epoch = sync.epoch;
    tuple.state = STATE_LOCKED;
    tuple.prefix = sync.prefix;
    tuple.start = sync.start;
    tuple.window = sync.window;
    return tuple;
  endfunction

  // Find lane sample 0 from the lock that the lane reports
  function automatic void resolve(timing_run run, status_t status);
    str_framer found;
    longint origin;
    int explained;
    explained = 0;
    run.candidates.delete();
    run.candidate_origins.delete();
    for (longint o = run.request_count - ORIGIN_BEFORE; o <= run.ack_count + ORIGIN_AFTER; o++) begin
      str_framer framer;
      sync_t lock;
      framer = new(LAGS);
      framer.configure(run.seed, run.shift, run.threshold, run.lock, run.period);
      framer.epoch = run.start_tuple.epoch;
      framer.prefix = run.start_tuple.prefix;
      framer.start = run.start_tuple.start;
      framer.window = run.start_tuple.window;
      if (!framer.acquire(stream, o, afe_count - 1, lock))
        continue;
      if (lock.symbol_start + CORE_SAMPLES + LAGS - 1 < afe_count - REPORT_SAMPLES)
        continue;
      if (lock.prefix == status.prefix && lock.start == status.start
          && lock.window == status.window) begin
        explained++;
        run.candidates.push_back(framer);
        run.candidate_origins.push_back(o);
        if (found == null) begin
          found = framer;
          origin = o;
        end
      end
    end
    // Sample 0 lies somewhere in the crossing's uncertainty. When several
    // origins give the reported lock, the first window's samples decide.
    if (explained > 1) begin
      note($sformatf("%0d origins explain the lock; the first window will pick one", explained));
      run.candidate_status = status;
      return;
    end
    run.candidates.delete();
    run.candidate_origins.delete();
    if (found == null) begin
      if (tuple_equal(status, run.start_tuple))
        return;
      fail($sformatf("no lane sample 0 within %0d..%0d samples of the run write explains the lock at P %0d, s %0d, w %0d reported at sample %0d",
                     -ORIGIN_BEFORE, run.ack_count - run.request_count + ORIGIN_AFTER,
                     status.prefix, status.start, status.window, afe_count));
      explain_lock(run, status);
      run.failed = 1;
      return;
    end
    accept_origin(run, found, origin, status);
  endfunction

  // Index of the lock's record among a framer's searched symbols
  function automatic int lock_index(str_framer framer);
    foreach (framer.syncs[i])
      if (framer.syncs[i].locked)
        return i;
    return -1;
  endfunction

  // Take one origin as the lane's sample 0 and check the lock against it
  function automatic void accept_origin(timing_run run, str_framer found, longint origin,
                                        status_t status);
    sync_t lock;
    run.framer = found;
    run.origin = origin;
    run.resolved = 1;
    run.syncs_seen = 0;
    lock = found.syncs[lock_index(found)];
    note($sformatf("lock explained: sample 0 at %0d samples from the run write, %0d symbols correlated, %0d boundary moves, lock symbol at %0d, peak %0d",
                   origin - run.request_count, found.correlated, found.moves,
                   lock.symbol_start, lock.peak));
    measure_load_delay(run, lock);
    if (!run.seen_acquiring)
      fail("no status event showed the acquiring state before lock");
    note_syncs(run);
    if (found.epoch != status.epoch)
      fail($sformatf("status epoch %0d at lock, model %0d (the start moved from w %0d to %0d)",
                     status.epoch, found.epoch, run.start_tuple.window, status.window));
    check_tuple(run, status);
  endfunction

  // Where the lane's lock symbol lies, in symbols and boundary moves from the run write
  function automatic void explain_lock(timing_run run, status_t status);
    str_search search;
    logic [CORE_SAMPLES-1:0] signs;
    signs = training_signs(run.seed);
    search = new(LAGS, run.shift, run.threshold);
    for (longint start = afe_count - CORE_SAMPLES - LAGS - REPORT_SAMPLES;
         start <= afe_count - CORE_SAMPLES - LAGS; start++) begin
      longint offset;
      search.run(stream, start, signs);
      if (search.peak < run.lock || search.prefix != status.prefix || search.start != status.start
          || search.window != status.window)
        continue;
      note($sformatf("the lane's lock symbol starts at stream sample %0d", start));
      for (longint origin = run.request_count - ORIGIN_BEFORE;
           origin <= run.ack_count + ORIGIN_AFTER; origin++) begin
        offset = start - origin;
        if ((offset % SYMBOL_SAMPLES) % LAGS == 0)
          note($sformatf("with sample 0 at %0d samples from the run write: lock on symbol %0d after %0d boundary moves",
                         origin - run.request_count, offset / SYMBOL_SAMPLES,
                         (offset % SYMBOL_SAMPLES) / LAGS));
      end
      return;
    end
    note("no symbol near the report time gives the reported search result");
  endfunction

  // Record rotations and decision times of syncs that the run's framer has decided
  function automatic void note_syncs(timing_run run);
    while (run.syncs_seen < run.framer.syncs.size()) begin
      sync_t sync;
      sync = run.framer.syncs[run.syncs_seen];
      run.syncs_seen++;
      if (!sync.locked)
        continue;
      if (sync.delta != 0 && merge_armed && rotation_delta.exists((sync.epoch + 255) % 256)
          && reported_epoch != (sync.epoch + 255) % 256) begin
        merge_start_change(run, run.syncs_seen - 1);
        continue;
      end
      if (sync.delta != 0) begin
        rotation_delta[sync.epoch] = sync.delta;
        decision_cycle_for[sync.epoch] = cycle;
      end
      if (sync.weak_peak)
        note($sformatf("model: weak sync at %0d, peak %0d", sync.symbol_start, sync.peak));
    end
  endfunction

  // A start change that the lane decides while the rotation of the one before is still pending is
  // merged into it. The model steps the epoch for each, so its records from this sync symbol on are
  // taken one epoch back, and the pending rotation takes the sum of both changes.
  function automatic void merge_start_change(timing_run run, int index);
    int second;
    int first;
    second = run.framer.syncs[index].epoch;
    first = (second + 255) % 256;
    rotation_delta[first] += run.framer.syncs[index].delta;
    rotation_delta.delete(second);
    for (int i = index; i < run.framer.syncs.size(); i++)
      run.framer.syncs[i].epoch = (run.framer.syncs[i].epoch + 255) % 256;
    run.framer.epoch = (run.framer.epoch + 255) % 256;
    foreach (run.framer.windows[i])
      if (run.framer.windows[i].epoch == second)
        run.framer.windows[i].epoch = first;
      else if (run.framer.windows[i].epoch == first)
        merged_alternative[longint'(run.id) * 1000000 + i] = (first + 255) % 256;
    merge_armed = 0;
    merges++;
    note($sformatf("model: the start change of %0d samples at %0d merged into the pending one, %0d samples in all, epoch %0d",
                   run.framer.syncs[index].delta, run.framer.syncs[index].symbol_start, rotation_delta[first], first));
  endfunction

  function automatic void check_tuple(timing_run run, status_t status);
    for (int i = run.tuple_index; i < run.framer.syncs.size(); i++) begin
      if (!run.framer.syncs[i].locked)
        continue;
      if (tuple_equal(status, sync_tuple(run.framer.syncs[i]))) begin
        run.tuple_index = i;
        return;
      end
    end
    if (tuple_equal(status, run.start_tuple) && run.tuple_index == 0)
      return;
    if (run.tuple_index < run.framer.syncs.size()
        && tuple_equal(status, sync_tuple(run.framer.syncs[run.tuple_index])))
      return;
    fail($sformatf("status P %0d, s %0d, w %0d, epoch %0d is not a search result of the model",
                   status.prefix, status.start, status.window, status.epoch));
  endfunction

  // Where in the stream a window that differs from the model was taken from
  function automatic void locate_window(received_window window, window_t expected);
    for (int offset = -600; offset <= 600; offset++) begin
      bit same;
      same = 1;
      for (int b = 0; b < WINDOW_BEATS && same; b++)
        if (window.beats[b] !== stream.beat(expected.first + offset + 4 * b))
          same = 0;
      if (same) begin
        note($sformatf("window %0d holds stream samples from %0d, %0d from the model's, which start at lane sample %0d",
                       window.number, expected.first + offset, offset,
                       expected.first - runs[window.run_id].origin));
        return;
      end
    end
    note($sformatf("window %0d matches no stream position within 600 samples", window.number));
  endfunction

  function automatic bit holds_window(received_window window, window_t expected);
    for (int b = 0; b < WINDOW_BEATS; b++)
      if (window.beats[b] !== stream.beat(expected.first + 4 * b))
        return 0;
    return 1;
  endfunction

  // Choose among origins that explain a lock by the first window's samples
  function automatic bit pick_origin(timing_run run, received_window window);
    int match_count;
    int chosen;
    match_count = 0;
    chosen = -1;
    for (int c = 0; c < run.candidates.size(); c++) begin
      window_t expected;
      bit same;
      if (run.candidates[c].windows.size() == 0)
        continue;
      expected = run.candidates[c].windows[0];
      same = 1;
      for (int b = 0; b < WINDOW_BEATS && same; b++)
        if (window.beats[b] !== stream.beat(expected.first + 4 * b))
          same = 0;
      if (same) begin
        match_count++;
        if (chosen < 0)
          chosen = c;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("the first window after the lock match_count none of the %0d origins that explain it",
                     run.candidates.size()));
      run.failed = 1;
      return 0;
    end
    note($sformatf("first window picks sample 0 at %0d samples from the run write (%0d of %0d origins match)",
                   run.candidate_origins[chosen] - run.request_count, match_count, run.candidates.size()));
    accept_origin(run, run.candidates[chosen], run.candidate_origins[chosen], run.candidate_status);
    run.candidates.delete();
    run.candidate_origins.delete();
    return 1;
  endfunction

  // A received window against the model: 1 once it has been judged
  function automatic bit check_window(received_window window);
    timing_run run;
    window_t expected;
    bit may_any;
    int bad;
    int first_bad;
    run = runs[window.run_id];
    if (run.failed) begin
      fail($sformatf("window %0d of a run whose lock the model could not explain", window.number));
      return 1;
    end
    if (!run.resolved && run.candidates.size() > 1 && window.number == 0) begin
      if (!pick_origin(run, window))
        return 1;
    end
    if (!run.resolved || window.number >= run.framer.windows.size())
      return 0;
    expected = run.framer.windows[window.number];
    may_any = 0;
    bad = 0;
    first_bad = -1;
    for (int b = 0; b < WINDOW_BEATS; b++) begin
      longint first;
      bit may;
      first = expected.first + 4 * b;
      may = window.counts[b] > first + RING_SAMPLES;
      may_any |= may;
      if (window.beats[b] !== stream.beat(first) && !(window.overrun && may)) begin
        bad++;
        if (first_bad < 0)
          first_bad = b;
      end
    end
    windows_checked++;
    if (window.number < 2 && trace_windows)
      note($sformatf("window %0d of run %0d starts at lane sample %0d (w %0d)", window.number,
                     window.run_id, expected.first - run.origin, expected.window));
    if (bad > 0) begin
      fail($sformatf("window %0d (stream %0d, w %0d): %0d beats differ from the model, first beat %0d is %h, model %h",
                     window.number, expected.first, expected.window, bad, first_bad,
                     window.beats[first_bad], stream.beat(expected.first + 4 * first_bad)));
      locate_window(window, expected);
      if (!window.overrun)
        foreach (run.framer.windows[i])
          if (i != window.number && holds_window(window, run.framer.windows[i]))
            note($sformatf("window %0d holds the samples of the model's window %0d, of the data symbol at stream %0d",
                           window.number, i, run.framer.windows[i].symbol_start));
    end
    if (window.overrun && !may_any)
      fail($sformatf("window %0d flagged overrun though no beat could have been overwritten",
                     window.number));
    return 1;
  endfunction

  // An equalized tone against the model: 1 once it has been judged
  function automatic bit check_eq(eq_output out);
    timing_run run;
    longint key;
    int epoch;
    int k;
    bit matched;
    bit seen;
    cplx_t model;
    bit model_clip;
    run = runs[out.tone.run_id];
    if (run.failed)
      return 1;
    if (!run.resolved || out.tone.number >= run.framer.windows.size())
      return 0;
    epoch = run.framer.windows[out.tone.number].epoch;

    // a window sent between two merged start changes may take the taps before or after the
    // rotation, and keeps the one that its first tone shows
    key = longint'(run.id) * 1000000 + out.tone.number;
    if (merged_alternative.exists(key)) begin
      if (!merged_choice.exists(key))
        merged_choice[key] = out.flags[0] === epoch[0] ? epoch : merged_alternative[key];
      epoch = merged_choice[key];
    end
    if (epoch == (store_epoch + 1) % 256)
      follow_epoch(epoch);
    k = out.tone.k;
    matched = 0;
    seen = 0;
    for (int i = 0; i < chains[k].list.size(); i++) begin
      tap_version version;
      longint valid_until;
      bit clip;
      cplx_t z;
      version = chains[k].list[i];
      if (version.tag != epoch)
        continue;
      valid_until = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int j = i + 1; j < chains[k].list.size(); j++)
        if (chains[k].list[j].tag == epoch) begin
          valid_until = chains[k].list[j].from;
          break;
        end
      if (version.from > out.cycle + 1 || valid_until < out.tone.cycle - 1)
        continue;
      z = equalize(version.w0, version.w1, out.tone.y, out.tone.yp, clip);
      if (!seen) begin
        model = z;
        model_clip = clip;
      end
      seen = 1;
      if (pack_cplx13(z) === out.data && out.flags[1] === clip)
        matched = 1;
    end
    eq_checked++;
    if (out.flags[1] === 1'b1)
      eq_saturated++;
    if (!first_eq_cycle_for.exists(epoch))
      first_eq_cycle_for[epoch] = out.cycle;
    if (!last_tone_cycle_for.exists(epoch) || out.tone.cycle > last_tone_cycle_for[epoch])
      last_tone_cycle_for[epoch] = out.tone.cycle;
    if (!seen) begin
      fail($sformatf("bench: no tap of epoch %0d is known for tone %0d", epoch, k));
      return 1;
    end
    if (!matched) begin
      cplx_t got;
      got = unpack_cplx13(out.data);
      fail($sformatf("window %0d tone %0d: eq (%0d, %0d) flag %b, model (%0d, %0d) flag %b with epoch %0d taps",
                     out.tone.number, k, got.re, got.im, out.flags[1], model.re, model.im,
                     model_clip, epoch));
    end
    if (out.flags[0] !== epoch[0])
      fail($sformatf("window %0d tone %0d: eq_flags[0] is %b, epoch %0d", out.tone.number, k,
                     out.flags[0], epoch));
    return 1;
  endfunction

  // The value that PEAK holds for a read whose cfg_req came in cycle request, with count samples
  // driven: the peak of the last result that the lane took and loaded before that cycle. A run
  // that a CTRL.run write or a loss of timing ended takes no result that would load after its
  // stop_cycle. 1 with the value, 0 while the model does not know it yet, -1 if it never will,
  // -2 if the bench cannot tell when a search near the read or the stop loaded.
  function automatic int peak_choices(timing_run run, longint count, longint request,
                                      output int choices[$]);
    int state;
    choices.delete();
    if (run == null) begin
      choices.push_back(0);
      return 1;
    end
    // a run stopped before its first search could end took no result
    if (run.stopped && !run.resolved && run.candidates.size() == 0 && !run.failed
        && run.stop_limit < run.request_count - ORIGIN_BEFORE + CORE_SAMPLES + LAGS - 1)
      return peak_choices(run.previous, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, choices);
    if (run.failed || (run.stopped && !run.resolved && run.candidates.size() == 0))
      return -1;
    if (!run.resolved)
      return 0;
    if (run.settled && count == 64'h7FFF_FFFF_FFFF_FFFF && request == 64'h7FFF_FFFF_FFFF_FFFF) begin
      choices = run.settled_peak;
      return 1;
    end
    state = peak_choices(run.previous, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, choices);
    if (state != 1)
      return state;
    foreach (run.framer.syncs[i]) begin
      sync_t sync;
      longint last;
      longint load;
      sync = run.framer.syncs[i];
      last = sync.symbol_start + CORE_SAMPLES + LAGS - 1;
      load = load_cycle(run, last);

      // a search long past or still to come when its load cycle is no longer kept
      if (load < 0) begin
        if (sync.symbol_start + PEAK_LOAD_BY < count
            && (!run.stopped || sync.symbol_start + PEAK_LOAD_BY < run.stop_count)) begin
          choices.delete();
          choices.push_back(sync.peak);
          continue;
        end
        if (last >= count || (run.stopped && last >= run.stop_count))
          continue;
        return -2;
      end

      if (load > request)
        continue;
      if (run.stopped) begin
        if (run.stop_cycle < 0)
          return 0;
        if (load > run.stop_cycle)
          continue;
      end
      choices.delete();
      choices.push_back(sync.peak);
    end

    // keep the final value of a run long stopped, whose load cycles the ring will lose
    if (run.stopped && run.stop_cycle >= 0 && cycle > run.stop_cycle + 200 && afe_count > run.stop_limit
        && count == 64'h7FFF_FFFF_FFFF_FFFF && request == 64'h7FFF_FFFF_FFFF_FFFF) begin
      run.settled_peak = choices;
      run.settled = 1;
    end
    return 1;
  endfunction

  // Peak of the symbol after a run's lock symbol, whose result the lane does not take
  function automatic int after_lock_peak(timing_run run);
    str_search search;
    if (run.after_lock_peak < 0) begin
      search = new(LAGS, run.framer.shift, run.framer.search_threshold);
      search.run(stream, run.framer.syncs[lock_index(run.framer)].symbol_start + SYMBOL_SAMPLES,
                 run.framer.signs);
      run.after_lock_peak = search.peak;
    end
    return run.after_lock_peak;
  endfunction

  // A read after the search of the symbol after the lock symbol and before the next sync's, where
  // the model allows the lock's peak alone and that symbol's peak differs from it
  function automatic bit past_lock(peak_read read, int choices[$]);
    sync_t lock;
    if (choices.size() != 1 || !read.run.resolved)
      return 0;
    lock = read.run.framer.syncs[lock_index(read.run.framer)];
    return choices[0] == lock.peak && read.count > lock.symbol_start + SYMBOL_SAMPLES + PEAK_LOAD_BY
        && read.count <= lock.symbol_start + longint'(read.run.framer.period) * SYMBOL_SAMPLES + CORE_SAMPLES + LAGS - 1
        && after_lock_peak(read.run) != lock.peak;
  endfunction

  // A PEAK read against the model: 1 once it has been judged
  function automatic bit check_peak(peak_read read);
    int choices[$];
    int state;
    bit matched;
    string list;
    if (afe_count <= read.count + 1)
      return 0;
    state = peak_choices(read.run, read.count, read.request_cycle, choices);
    if (state == 0)
      return 0;
    if (state == -2) begin
      fail($sformatf("bench: PEAK read %s (cfg_req in cycle %0d): the load cycle of a search near it is not known",
                     read.what, read.request_cycle));
      return 1;
    end
    if (state < 0) begin
      peak_dropped++;
      note($sformatf("PEAK read %s not judged: the model never explained its run", read.what));
      return 1;
    end
    matched = 0;
    list = "";
    foreach (choices[i]) begin
      if (read.value === 32'(choices[i]))
        matched = 1;
      list = {list, i == 0 ? "" : " or ", $sformatf("%0d", choices[i])};
    end
    peak_judged++;
    if (choices.size() == 1)
      peak_single++;
    peak_seen[int'(read.value[17:0])] = 1;
    if (!matched)
      fail($sformatf("PEAK reads %0d %s (cfg_req in cycle %0d at sample %0d), model %s",
                     read.value, read.what, read.request_cycle, read.count, list));
    else if (past_lock(read, choices)) begin
      if (peak_past_lock == 0)
        note($sformatf("PEAK keeps the lock's peak %0d after the next symbol's search, whose peak is %0d",
                       choices[0], after_lock_peak(read.run)));
      peak_past_lock++;
    end
    return 1;
  endfunction

  function automatic void service_model();
    foreach (runs[i]) begin
      timing_run run;
      longint limit;
      run = runs[i];
      limit = run.stopped ? run.stop_limit : afe_count;
      if (!run.resolved) begin
        foreach (run.candidates[c])
          while (run.candidates[c].state != STATE_IDLE && limit > run.candidates[c].next_decision()
                 && run.candidates[c].step(stream)) begin
          end
        continue;
      end
      while (run.framer.state != STATE_IDLE && limit > run.framer.next_decision()
             && run.framer.step(stream)) begin
      end
      note_syncs(run);
    end
    while (windows_pending.size() > 0 && check_window(windows_pending[0]))
      void'(windows_pending.pop_front());
    while (eq_pending.size() > 0 && check_eq(eq_pending[0]))
      void'(eq_pending.pop_front());
    while (peak_reads.size() > 0 && check_peak(peak_reads[0]))
      void'(peak_reads.pop_front());
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    estimate_buffer(win_valid === 1'b1 && win_ready === 1'b1);
    if (trace)
      $display("[%0d] trace rst %b en %b alive %b req %b w %b tap %b addr %h ack %b err %h rdata %h event %b status %h",
               cycle, rst_core_n, cfg_lane_en, cfg_alive, cfg_req, cfg_write, cfg_tap, cfg_addr,
               cfg_ack, cfg_error, cfg_rdata, cfg_event, cfg_status);
    check_reset_outputs();
    monitor_cfg();
    receive_window();
    drive_window();
    if (checks_on)
      drive_tones();
    receive_eq();
    if (tone_ready === 1'b1 && !tone_ready_before)
      tone_ready_rises.push_back(cycle);
    tone_ready_before = tone_ready === 1'b1;
    service_model();
  end

  // ---------------------------------------------------------------------------
  // Host: cfg_ accesses

  task automatic cfg_access(input bit write, input bit tap, input int addr, input int epoch,
                            input logic [63:0] wdata, output logic [7:0] error,
                            output logic [63:0] rdata, input bit first_cycle = 0);
    int count;
    longint start;
    if (first_cycle) begin
      wait (cfg_alive === 1'b1);
    end else begin
      @(posedge clk_core);
      while (cfg_alive !== 1'b1 || cfg_outstanding != 0)
        @(posedge clk_core);
    end

    // Drive just after the edge so that the pulse covers exactly the next one
    #0.1;
    count = ack_count;
    cfg_req = 1;
    cfg_write = write;
    cfg_tap = tap;
    cfg_addr = 8'(addr);
    cfg_epoch = 8'(epoch);
    cfg_wdata = wdata;
    @(posedge clk_core);
    #0.1;
    cfg_req = 0;
    if (cfg_scramble) begin
      cfg_write = 1'(random.next());
      cfg_tap = 1'(random.next());
      cfg_addr = 8'(random.next());
      cfg_epoch = 8'(random.next());
      cfg_wdata = {random.next(), random.next()};
    end
    start = cycle;
    while (ack_count == count) begin
      if (cycle - start > 2000 || cfg_alive !== 1'b1) begin
        fail($sformatf("no cfg_ack for %s of %s 0x%0h", write ? "a write" : "a read",
                       tap ? "tap" : "register", addr));
        error = 8'hFF;
        rdata = 0;
        return;
      end
      @(posedge clk_core);
    end
    error = ack_error;
    rdata = ack_rdata;
  endtask

  task automatic reg_write(int addr, logic [31:0] value);
    logic [7:0] error;
    logic [63:0] rdata;
    logic [31:0] model_rdata;
    logic [7:0] model_error;
    cfg_access(1, 0, addr, 0, {32'h0, value}, error, rdata);
    model_error = regs.access(1, addr, value, model_rdata);
    if (error !== model_error)
      fail($sformatf("write of 0x%h to register %0d: error 0x%h, model 0x%h", value, addr, error,
                     model_error));
  endtask

  task automatic reg_read(input int addr, output logic [31:0] value,
                          input bit first_cycle = 0);
    logic [7:0] error;
    logic [63:0] rdata;
    cfg_access(0, 0, addr, 0, 64'h0, error, rdata, first_cycle);
    if (error !== ERR_NONE)
      fail($sformatf("read of register %0d: error 0x%h", addr, error));
    value = rdata[31:0];
  endtask

  // Read a register and compare the bits that it holds
  task automatic reg_expect(int addr, logic [31:0] expected, input bit first_cycle = 0);
    logic [31:0] value;
    logic [31:0] mask;
    reg_read(addr, value, first_cycle);
    mask = str_lane_regs::mask(addr);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %0d reads 0x%h, expected 0x%h", addr, value & mask,
                     expected & mask));
  endtask

  task automatic tap_write(input int k, input logic [63:0] word, input int epoch,
                           output logic [7:0] error);
    logic [63:0] rdata;
    cfg_access(1, 1, k, epoch, word, error, rdata);
    if (error === ERR_NONE) begin
      if (epoch % 256 != store_epoch)
        follow_epoch(epoch);
      if (epoch % 256 != store_epoch)
        fail($sformatf("tap write with epoch %0d accepted while the model is at epoch %0d", epoch,
                       store_epoch));
      tap_written(k, epoch % 256, ack_cycle - 1, word);
    end else if (error === ERR_ROTATING) begin
      follow_epoch(store_epoch + 1);
    end
  endtask

  task automatic tap_expect(int k);
    logic [7:0] error;
    logic [63:0] rdata;
    tap_version model;
    cfg_access(0, 1, k, 0, 64'h0, error, rdata);
    model = tap_now(k);
    if (error !== ERR_NONE)
      fail($sformatf("tap read %0d: error 0x%h", k, error));
    else if (model != null)
      if (rdata !== pack_taps(model.w0, model.w1))
        fail($sformatf("tap %0d reads %h, model %h", k, rdata, pack_taps(model.w0, model.w1)));
  endtask

  function automatic logic [63:0] random_taps(int magnitude);
    cplx_t w0;
    cplx_t w1;
    w0.re = random.range(-magnitude, magnitude);
    w0.im = random.range(-magnitude, magnitude);
    w1.re = random.range(-magnitude / 4, magnitude / 4);
    w1.im = random.range(-magnitude / 4, magnitude / 4);
    return pack_taps(w0, w1);
  endfunction

  task automatic load_taps(int magnitude);
    logic [7:0] error;
    for (int k = 0; k < TONES; k++) begin
      tap_write(k, random_taps(magnitude), store_epoch, error);
      if (error !== ERR_NONE)
        fail($sformatf("tap write %0d while not timing: error 0x%h", k, error));
    end
  endtask

  task automatic check_all_taps();
    for (int k = 0; k < TONES; k++)
      tap_expect(k);
  endtask

  // ---------------------------------------------------------------------------
  // Host: lane control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_alive();
    longint start;
    start = cycle;
    while (cfg_alive !== 1'b1) begin
      if (cycle - start > 20) begin
        fail("cfg_alive did not rise");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic power_up();
    checks_on = 0;
    rst_core_n = 0;
    rst_smp_n = 0;
    cfg_lane_en = 0;
    if (signal == null)
      new_signal(4, 1000, 700);
    afe_enable = 1;
    wait_cycles(20);
    #1.7;
    rst_smp_n = 1;

    // start the lane as the top does: its clock first, then rst_core_n low for four more cycles
    cfg_lane_en = 1;
    wait_cycles(4);
    #0.1;
    rst_core_n = 1;
    checks_on = 1;
    wait_alive();
    note("lane alive");
  endtask

  // The test signal; created once, before the AFE starts
  task automatic new_signal(int period, int amplitude, int data_range);
    void'($value$plusargs("period=%d", period));
    lane_seed = random.range(1, 32767);
    lane_period = period;
    signal = new(lane_seed, period, amplitude, data_range, 32'(seed) * 32'h2545_F491 + 32'd7);
    set_channel('{160, 900, 260, -120}, 6 + random.range(0, 5), 1);
  endtask

  task automatic set_channel(int taps[$], int delay, int main);
    signal.set_channel(taps, delay);
    channel_main = main;
    note($sformatf("channel: %0d taps, main tap %0d at delay %0d", taps.size(), main, delay));
  endtask

  task automatic configure(int prbs_seed, int shift, int threshold, int lock, int period);
    reg_write(REG_SEED, 32'(prbs_seed));
    reg_write(REG_SEARCH, {16'h0, 8'(threshold), 4'h0, 4'(shift)});
    reg_write(REG_LOCK, 32'(lock));
    reg_write(REG_SYNC, 32'(period));
  endtask

  task automatic write_search(int shift, int threshold);
    reg_write(REG_SEARCH, {16'h0, 8'(threshold), 4'h0, 4'(shift)});
    if (current_resolved()) begin
      current.framer.shift = shift;
      current.framer.search_threshold = threshold;
      current.framer.search.shift = shift;
      current.framer.search.threshold = threshold;
    end
  endtask

  task automatic write_lock(int lock);
    reg_write(REG_LOCK, 32'(lock));
    if (current_resolved())
      current.framer.lock_threshold = lock;
  endtask

  // Wait so that the next access raises cfg_req in the given cycle
  task automatic aim_request(longint at);
    #0.05;
    if (cycle > at - 2)
      fail($sformatf("bench: cfg_req aimed at cycle %0d, now %0d", at, cycle));
    while (cycle < at - 2) begin
      @(posedge clk_core);
      #0.05;
    end
  endtask

  // Set CTRL.run when the AFE reaches the given sample, and with cfg_req in the given cycle
  task automatic start_timing(longint at_count, longint request_at = -1);
    timing_run run;
    if (afe_count > at_count)
      fail($sformatf("bench: run planned at sample %0d, now %0d", at_count, afe_count));
    wait (afe_count >= at_count);
    @(posedge clk_core);
    while (cfg_outstanding != 0)
      @(posedge clk_core);
    if (request_at >= 0)
      aim_request(request_at);
    run = new;
    run.id = runs.size();
    run.seed = int'(regs.seed);
    run.shift = int'(regs.shift);
    run.threshold = int'(regs.threshold);
    run.lock = int'(regs.lock);
    run.period = int'(regs.period);
    if (runs.size() > 0 && runs[$].resolved && !core_reset_since_run)
      known_tuple = runs[$].framer.status();
    if (runs.size() > 0 && !core_reset_since_run)
      run.previous = runs[$];
    run.lock_event_cycle = -1;
    run.after_lock_peak = -1;
    run.stop_cycle = -1;
    run.start_tuple = known_tuple;
    core_reset_since_run = 0;
    run.request_count = afe_count;
    runs.push_back(run);
    current = run;
    reg_write(REG_CTRL, 32'h1);
    run.ack_count = afe_count;

    // the write ends the run before it, which takes no result from its cfg_ack cycle on
    if (run.previous != null && run.previous.stop_cycle < 0) begin
      stop_run(run.previous);
      run.previous.stop_cycle = request_cycle + 1;
    end
    note($sformatf("timing started near sample %0d", run.request_count));
  endtask

  // Sample at which to set run so that the next sync symbol lands mid-window
  function automatic longint quick_start(longint not_before);
    for (int q = 0; ; q += signal.period) begin
      longint at;
      at = signal.core_start(q) + signal.delay + channel_main - LAGS / 2;
      if (at >= not_before)
        return at;
    end
  endfunction

  task automatic start_quick();
    start_timing(quick_start(afe_count + 400));
  endtask

  task automatic wait_resolved(int limit = 60000);
    longint start;
    start = cycle;
    while (!current.resolved && !current.failed) begin
      if (cycle - start > limit) begin
        fail("the lane did not lock");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_windows(int count, int limit = 40000, bit until_loss = 0);
    int target;
    longint start;
    target = windows_checked + count;
    start = cycle;
    while (windows_checked < target) begin
      if (until_loss && current_lost())
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%0d windows did not arrive", count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Wait for the tones of every window received so far to be equalized
  task automatic drain_tones(int limit = 20000);
    longint start;
    start = cycle;
    while (tone_queue.size() > 0 || sent_tones.size() > 0 || eq_pending.size() > 0) begin
      if (cycle - start > limit) begin
        fail("tones were not equalized");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Sync symbol that the current run decides next: its decision sample
  function automatic longint next_sync_decision();
    str_framer framer;
    int ahead;
    framer = current.framer;
    ahead = (framer.period - 1 - framer.symbol_in_frame) % framer.period;
    return framer.boundary + longint'(ahead) * SYMBOL_SAMPLES + CORE_SAMPLES + LAGS - 1;
  endfunction

  // The rest of the lane when rst_core_n or cfg_lane_en drops
  function automatic void core_reset_model();
    if (current != null) begin
      stop_run(current);
      if (current.stop_cycle < 0)
        current.stop_cycle = cycle;
    end
    current = null;
    window_active = 0;
    grant_countdown = -1;
    stall_left = 0;
    tone_queue.delete();
    tone_next = 0;
    tone_valid = 0;
    sent_tones.delete();
    eq_pending.delete();
    cfg_outstanding = 0;
    regs.reset();
    taps_reset();
    known_tuple = '{default: 0};
    core_reset_since_run = 1;
    status_cycle_for.delete();
    reported_epoch = 0;
    first_eq_cycle_for.delete();
    decision_cycle_for.delete();
    win_hold = 0;
    eq_hold = 0;
    quiet_until = cycle + 4;
    stop_request = -1;
    stop_rule = 0;
  endfunction

  // Reset pulses of the specified minimum length
  task automatic pulse_reset(bit core, bit smp);
    #0.4;
    if (core)
      core_reset_model();
    if (smp && !core && current != null) begin
      current.loss_expected = 1;
      stop_run(current);
    end
    if (core)
      rst_core_n = 0;
    if (smp)
      rst_smp_n = 0;
    note($sformatf("reset: rst_core_n %0d, rst_smp_n %0d", !core, !smp));
    #(RESET_NS);
    if (core)
      rst_core_n = 1;
    if (smp)
      rst_smp_n = 1;
  endtask

  task automatic lane_disable(int cycles);
    core_reset_model();
    @(posedge clk_core);
    #0.1;
    cfg_lane_en = 0;
    note("cfg_lane_en low");
    wait_cycles(cycles);
    #0.1;
    cfg_lane_en = 1;
  endtask

  // A write to EVENTS whose cfg_req comes lead cycles before the cycle in which cfg_lane_en falls,
  // then cfg_lane_en high again after 16 cycles. The reset wins, so no cfg_ack is expected.
  task automatic events_write_at_fall(int lead, logic [31:0] value);
    @(posedge clk_core);
    while (cfg_alive !== 1'b1 || cfg_outstanding != 0)
      @(posedge clk_core);
    #0.1;
    cfg_req = 1;
    cfg_write = 1;
    cfg_tap = 0;
    cfg_addr = 8'(REG_EVENTS);
    cfg_epoch = 0;
    cfg_wdata = {32'h0, value};
    for (int i = 0; i <= lead; i++) begin
      if (i == lead) begin
        core_reset_model();
        cfg_lane_en = 0;
      end
      @(posedge clk_core);
      #0.1;
      cfg_req = 0;
    end
    cfg_outstanding = 0;
    note($sformatf("EVENTS written 0x%h with cfg_req %0d cycles before the cycle in which cfg_lane_en fell", value,
                   lead));
    wait_cycles(16);
    #0.1;
    cfg_lane_en = 1;
  endtask

  // After rst_core_n: registers back at reset values, taken in the first cycle
  task automatic expect_core_reset_state();
    reg_expect(REG_SEED, RESET_SEED, 1);
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_SEARCH, RESET_SEARCH);
    reg_expect(REG_LOCK, RESET_LOCK);
    reg_expect(REG_SYNC, RESET_SYNC);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_EVENTS, 0);
    reg_expect(REG_EPOCH, 0);
    reg_expect(REG_PEAK, 0);
  endtask

  // After rst_smp_n alone: loss of timing, read in the first cycle
  task automatic expect_loss(bit first_cycle);
    longint start;
    logic [31:0] events;
    reg_read(REG_EVENTS, events, first_cycle);
    if (events[EVENT_LOSS] !== 1'b1)
      fail($sformatf("EVENTS is 0x%h after loss of timing", events));
    start = cycle;
    while (current != null) begin
      if (current.loss_seen)
        break;
      if (cycle - start > 200) begin
        fail("no status event for the loss of timing");
        break;
      end
      @(posedge clk_core);
    end
    reg_expect(REG_CTRL, 0);
    reg_write(REG_EVENTS, 32'h7);
    regs.events[2:0] = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Gated clocks

  bit enable_before = 0;
  longint entry_rises = 0;
  longint corr_rises = 0;
  int corr_latest = -1;
  int corr_latest_lock = -1;

  // A stop of timing by a write of 0 to CTRL.run from a locked run, and the correlator clock after
  // it. The clock must stop once the search in progress has ended (rule 1), or keep running while a
  // correlation that the stop cut short waits for the rest of its samples (rule 2), until the next
  // write to CTRL.run. The FIFO takes a sample's word 4 to 10 cycles before the sample reaches the
  // correlator, so a stop within that span of either end of a correlation gets no rule (-1).
  longint stop_request = -1;
  longint stop_count = 0;
  timing_run stop_target;
  int stop_rule = 0;
  longint stop_rule_from = 0;
  int stops_quiet = 0;
  int stops_running = 0;
  int stops_unjudged = 0;

  function automatic void ctrl_written(logic run_bit);
    stop_request = -1;
    stop_rule = 0;
    if (run_bit !== 1'b0 || current == null)
      return;
    if (current.stop_cycle < 0 && !current.loss_seen) begin
      stop_request = cycle;
      stop_count = afe_count;
      stop_target = current;
    end
  endfunction

  function automatic void judge_stop();
    timing_run run;
    longint effect;
    longint frame;
    longint sync_from;
    longint start;
    longint first;
    longint last;
    int lock;
    run = stop_target;
    stop_rule = -1;
    lock = -1;
    if (run.resolved && !run.failed)
      lock = lock_index(run.framer);
    if (lock < 0 || load_delay < 0) begin
      stops_unjudged++;
      return;
    end

    // the latest sync symbol whose first sample may have reached the lane by the stop, searched
    // from the one before the stop, since the word ring no longer holds early ones
    effect = stop_request + 2;
    frame = longint'(run.framer.period) * SYMBOL_SAMPLES;
    sync_from = run.framer.syncs[lock].symbol_start;
    if (stop_count > sync_from + frame)
      sync_from += ((stop_count - sync_from) / frame - 1) * frame;
    start = -1;
    for (longint m = sync_from; ; m += frame) begin
      longint due;
      due = word_due(run, m);
      if (due < 0 || due > effect + 6)
        break;
      start = m;
    end
    // The symbol after the lock symbol is correlated too, so a stop in its correlation or search
    // is judged by it
    if (start == run.framer.syncs[lock].symbol_start) begin
      longint due;
      due = word_due(run, start + SYMBOL_SAMPLES);
      if (due >= 0 && due <= effect + 6)
        start += SYMBOL_SAMPLES;
    end
    first = start < 0 ? -1 : word_due(run, start);
    last = start < 0 ? -1 : word_due(run, start + CORE_SAMPLES + LAGS - 1);
    if (start < 0 || first < 0 || last < 0 || first > effect - 14) begin
      stops_unjudged++;
    end else if (last >= effect - 2) begin
      stop_rule = 2;
      stop_rule_from = effect + 4;
      stops_running++;
    end else if (last <= effect - 14) begin
      stop_rule = 1;
      stop_rule_from = last + load_delay + 4 > stop_request + 10 ? last + load_delay + 4 : stop_request + 10;
      stops_quiet++;
    end else begin
      stops_unjudged++;
    end
  endfunction

  // The latest locked sync symbol that the AFE stream has passed, if the lane is locked
  function automatic bit sync_anchor(output sync_t anchor);
    str_framer framer;
    if (current == null || !current.resolved || current.stopped || current.failed)
      return 0;
    framer = current.framer;
    if (framer.state != STATE_LOCKED)
      return 0;
    for (int i = framer.syncs.size() - 1; i >= 0; i--)
      if (framer.syncs[i].locked) begin
        anchor = framer.syncs[i];
        return 1;
      end
    return 0;
  endfunction

  initial begin : clock_monitor
    bit rose[$];
    forever begin
      @(negedge clk_core);
      rose = '{};
      foreach (str_lane_clock_watch::kind_of_watch[i])
        rose.push_back(0);
      while (str_lane_clock_watch::rise_time.size() > 0) begin
        realtime at;
        int watch;
        int kind;
        longint edge_number;
        real phase;
        at = str_lane_clock_watch::rise_time.pop_front();
        watch = str_lane_clock_watch::rise_watch.pop_front();
        kind = str_lane_clock_watch::kind_of_watch[watch];
        edge_number = longint'($floor((at - core_period / 2.0) / core_period + 0.5)) + 1;
        phase = at - core_period / 2.0 - real'(edge_number - 1) * core_period;
        if (cycle < 3 || kind < 0)
          continue;
        if (phase > 0.001 || phase < -0.001) begin
          fail($sformatf("%s clock rose at %0.3f ns, not at a rising edge of clk_core",
                         kind == str_lane_clock_watch::ENTRY ? "entry" : "correlator", at));
          continue;
        end
        rose[watch] = 1;
      end
      if (cycle >= 3 && scan_en === 1'b0 && stop_request >= 0 && stop_rule == 0 && cycle >= stop_request + 10
          && str_lane_clock_watch::count(str_lane_clock_watch::CORRELATOR) > 0)
        judge_stop();
      if (cycle >= 3 && scan_en === 1'b0 && stop_rule > 0 && cycle >= stop_rule_from)
        foreach (rose[i])
          if (str_lane_clock_watch::kind_of_watch[i] == str_lane_clock_watch::CORRELATOR) begin
            if (stop_rule == 1 && rose[i]) begin
              fail($sformatf("correlator clock ran %0d cycles after a stop with cfg_req in cycle %0d, after the search in progress had ended",
                             cycle - stop_request, stop_request));
              stop_rule = -1;
            end else if (stop_rule == 2 && !rose[i] && enable_before) begin
              fail($sformatf("correlator clock stopped %0d cycles after a stop with cfg_req in cycle %0d that cut a correlation short",
                             cycle - stop_request, stop_request));
              stop_rule = -1;
            end
          end
      if (cycle >= 3 && scan_en === 1'b0)
        foreach (rose[i]) begin
          int kind;
          kind = str_lane_clock_watch::kind_of_watch[i];
          if (kind == str_lane_clock_watch::ENTRY) begin
            entry_rises += rose[i];
            if (rose[i] && !enable_before)
              fail("entry clock ran in a cycle after cfg_lane_en was low");
            if (!rose[i] && enable_before)
              fail("entry clock stopped in a cycle after cfg_lane_en was high");
          end
          if (kind == str_lane_clock_watch::CORRELATOR && rose[i]) begin
            sync_t anchor;
            longint frame;
            longint newest;
            longint stop_from;
            bit first;
            corr_rises++;
            if (!enable_before)
              fail("correlator clock ran in a cycle after cfg_lane_en was low");
            if (sync_anchor(anchor) && afe_count >= anchor.symbol_start) begin
              frame = longint'(current.framer.period) * SYMBOL_SAMPLES;
              newest = afe_count - anchor.symbol_start;
              first = anchor.state_before == STATE_ACQUIRING && newest < frame;

              // the symbol after the lock symbol was already being correlated
              stop_from = first ? SYMBOL_SAMPLES + CORR_STOP : CORR_STOP;
              newest = newest % frame;
              if (newest < frame - 64 && !first && newest > corr_latest)
                corr_latest = int'(newest);
              if (newest < frame - 64 && first && newest > corr_latest_lock)
                corr_latest_lock = int'(newest);
              if (newest - CORR_LAG >= stop_from && newest < frame - CORR_LEAD)
                fail($sformatf("correlator clock ran while locked at sample %0d of a superframe of %0d, stopped from %0d to %0d",
                               newest, frame, stop_from, frame - CORR_LEAD));
            end
          end
        end
      enable_before = cfg_lane_en === 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Common set-ups

  // Registers for the test signal, with the lock threshold well above data, and taps
  task automatic standard_lane(int taps_magnitude);
    configure(lane_seed, 10, 192, 40000, lane_period);
    load_taps(taps_magnitude);
  endtask

  // Offset of the lane's symbol starts from the signal's first core samples
  function automatic int symbol_offset();
    longint offset;
    offset = (current.framer.boundary - PREFIX_SAMPLES) % SYMBOL_SAMPLES;
    if (offset >= SYMBOL_SAMPLES / 2)
      offset -= SYMBOL_SAMPLES;
    return int'(offset);
  endfunction

  // Wait until the current run is not about to decide a sync symbol
  task automatic away_from_sync(int margin);
    while (current_resolved()) begin
      if (afe_count + margin <= next_sync_decision())
        break;
      @(posedge clk_core);
    end
  endtask

  // A start change that the model has decided and the lane has not yet reported
  function automatic bit rotation_pending();
    return current_resolved() && rotation_delta.exists((reported_epoch + 1) % 256);
  endfunction

  task automatic check_events(logic [2:0] expected);
    logic [31:0] value;
    bit pending;
    pending = rotation_pending();
    reg_read(REG_EVENTS, value);
    pending |= rotation_pending();
    if (value[2:0] !== expected)
      fail($sformatf("EVENTS reads 0x%h, expected bits 2:0 at %b", value, expected));
    if (!pending && value[EVENT_MOVED] !== regs.events[EVENT_MOVED])
      fail($sformatf("EVENTS.moved reads %b, expected %b (epoch %0d reported)", value[EVENT_MOVED],
                     regs.events[EVENT_MOVED], reported_epoch));
  endtask

  // ---------------------------------------------------------------------------
  // PEAK

  // Read PEAK and leave its value to the model
  task automatic read_peak(input string what, output peak_read read);
    logic [7:0] error;
    logic [63:0] rdata;
    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata);
    read = new;
    read.run = current;
    read.count = request_count;
    read.request_cycle = request_cycle;
    read.value = rdata[31:0];
    read.what = what;
    if (error !== ERR_NONE)
      fail($sformatf("read of PEAK %s: error 0x%h", what, error));
    else
      peak_reads.push_back(read);
  endtask

  // PEAK after a reset of the lane's clk_core logic, read in the first cycle it may be
  task automatic expect_peak_cleared(string what);
    logic [7:0] error;
    logic [63:0] rdata;
    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata, 1);
    if (error !== ERR_NONE || rdata[31:0] !== 32'h0)
      fail($sformatf("PEAK read in the first cycle after %s: error 0x%h, 0x%h", what, error,
                     rdata[31:0]));
    else
      note($sformatf("PEAK reads 0 in the first cycle after %s", what));
  endtask

  // Read PEAK every spacing cycles until the current run's lock is explained
  task automatic watch_acquisition(int spacing, int limit);
    longint start;
    peak_read read;
    start = cycle;
    while (!current.resolved && !current.failed) begin
      if (cycle - start > limit) begin
        fail("the lane did not lock");
        return;
      end
      read_peak("while acquiring", read);
      wait_cycles(spacing);
    end
  endtask

  // Read PEAK every spacing cycles while the AFE delivers the given number of symbols
  task automatic watch_symbols(int symbols, int spacing, string what);
    longint last_count;
    peak_read read;
    last_count = afe_count + longint'(symbols) * SYMBOL_SAMPLES;
    while (afe_count < last_count) begin
      read_peak(what, read);
      wait_cycles(spacing);
    end
  endtask

  // Wait until no search of the current run ends near the AFE's position
  task automatic away_from_search();
    while (current_resolved()) begin
      str_framer framer;
      framer = current.framer;
      if (afe_count + 200 <= next_sync_decision()
          && (framer.syncs.size() == 0 || afe_count > framer.syncs[$].symbol_start + PEAK_LOAD_BY + 16))
        return;
      @(posedge clk_core);
    end
  endtask

  // Read PEAK once the search of the symbol after the current run's lock symbol has ended
  task automatic read_past_lock();
    sync_t lock;
    longint at;
    peak_read read;
    if (!current_resolved()) begin
      fail("bench: no lock to read PEAK after");
      return;
    end
    lock = current.framer.syncs[lock_index(current.framer)];
    at = lock.symbol_start + SYMBOL_SAMPLES + PEAK_LOAD_BY + 8;
    if (afe_count > at + 200) begin
      fail("bench: the search of the symbol after the lock symbol ended long ago");
      return;
    end
    while (afe_count < at)
      @(posedge clk_core);
    read_peak("after the symbol after the lock", read);
  endtask

  // Stop timing with CTRL.run as the AFE delivers the last lag sample of a sync symbol whose peak
  // differs from the last one taken. Its search ends while timing is stopped, or the stop cuts its
  // correlation short, so PEAK keeps the earlier peak, also through a new CTRL.run.
  task automatic stop_in_search();
    logic [7:0] error;
    logic [63:0] rdata;
    longint last;
    longint sync_start;
    longint stop_request;
    int held;
    int stopped_peak;
    sync_t stopped;

    // a new main tap for the first sync symbol not yet generated
    away_from_search();
    held = current.framer.peak;
    set_channel('{160, 800, 260, -120}, signal.delay, 1);
    last = next_sync_decision();
    while (last - CORE_SAMPLES - LAGS + 1 - 64 < stream.size())
      last += longint'(current.framer.period) * SYMBOL_SAMPLES;
    sync_start = last - CORE_SAMPLES - LAGS + 1;

    // stop
    while (afe_count < last + 1 + 16)
      @(posedge clk_core);
    stop_request = afe_count;

    // the idle status that the write brings is expected, and no loss of timing
    current.loss_expected = 1;
    stop_run(current);
    reg_write(REG_CTRL, 32'h0);
    if (current.stop_cycle < 0)
      current.stop_cycle = request_cycle + 1;
    note($sformatf("CTRL.run written 0 at sample %0d of the sync symbol at %0d, acknowledged at sample %0d",
                   stop_request - sync_start, sync_start, afe_count - sync_start));
    if (afe_count > stop_request + 8)
      fail("bench: the write of 0 to CTRL.run took more than 8 samples");
    while (afe_count < sync_start + CORE_SAMPLES + 300)
      @(posedge clk_core);
    stopped = current.framer.syncs[$];
    stopped_peak = stopped.peak;
    if (stopped.symbol_start != sync_start || stopped_peak == held)
      fail($sformatf("bench: the sync symbol at %0d has peak %0d against %0d before it, model's last search at %0d",
                     sync_start, stopped_peak, held, stopped.symbol_start));

    // PEAK with timing stopped, and soon after a new run
    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata);
    if (error !== ERR_NONE || rdata[31:0] !== 32'(held))
      fail($sformatf("PEAK reads %0d (error 0x%h) with timing stopped, expected %0d; the sync symbol cut by the stop has peak %0d",
                     rdata[31:0], error, held, stopped_peak));
    else
      note($sformatf("PEAK reads %0d with timing stopped, not the stopped sync symbol's %0d", held, stopped_peak));
    start_timing(quick_start(afe_count + 400));
    wait_cycles(100);
    cfg_access(0, 0, REG_PEAK, 0, 64'h0, error, rdata);
    if (error !== ERR_NONE || rdata[31:0] !== 32'(held))
      fail($sformatf("PEAK reads %0d (error 0x%h) right after the new CTRL.run, expected %0d", rdata[31:0], error,
                     held));
    else
      note($sformatf("PEAK reads %0d right after the new CTRL.run", held));
    wait_resolved();
    wait_windows(1);
  endtask

  // CTRL.run written with cfg_req one or two cycles before the load cycle of a sync symbol's
  // search whose peak differs from the last one taken. The lane takes the result only if it loads
  // before the write's cfg_ack cycle, two cycles after cfg_req. LOCK.threshold is above every peak
  // meanwhile, so that a result taken is a weak sync, which moves nothing and sets EVENTS.weak.
  task automatic write_at_search();
    int lead[4] = '{1, 2, 1, 2};
    bit value[4] = '{1, 1, 0, 0};
    for (int attempt = 0; attempt < 4; attempt++) begin
      longint last;
      longint sync_start;
      longint load;
      longint request;
      longint write_request;
      int held;
      int expected;
      bit taken;
      sync_t sync;
      timing_run ended;
      peak_read read;

      // a new main tap for the first sync symbol not yet generated
      away_from_search();
      write_lock(262143);
      held = current.framer.peak;
      if (attempt % 2 == 0)
        set_channel('{160, 800, 260, -120}, signal.delay, 1);
      else
        set_channel('{160, 900, 260, -120}, signal.delay, 1);
      last = next_sync_decision();
      while (last - CORE_SAMPLES - LAGS + 1 - 64 < stream.size())
        last += longint'(current.framer.period) * SYMBOL_SAMPLES;
      sync_start = last - CORE_SAMPLES - LAGS + 1;
      while (afe_count < sync_start)
        @(posedge clk_core);
      reg_write(REG_EVENTS, 32'h7);
      regs.events[2:0] = 0;

      // the write, aimed once the FIFO has taken the word of the last lag sample
      while (load_cycle(current, last) < 0)
        @(posedge clk_core);
      load = load_cycle(current, last);
      request = load - lead[attempt];
      ended = current;
      stop_run(current);
      if (value[attempt]) begin
        start_timing(afe_count, request);
      end else begin
        current.loss_expected = 1;
        aim_request(request);
        reg_write(REG_CTRL, 32'h0);
        if (current.stop_cycle < 0)
          current.stop_cycle = request_cycle + 1;
      end
      write_request = request_cycle;
      if (write_request != request)
        fail($sformatf("bench: cfg_req of the CTRL.run write aimed at cycle %0d came in %0d", request,
                       write_request));
      taken = load <= write_request + 1;

      // PEAK and EVENTS once the search has ended, before a new run's first result
      while (cycle <= load + 2)
        @(posedge clk_core);
      sync = ended.framer.syncs[$];
      if (sync.symbol_start != sync_start || sync.peak == held || !sync.weak_peak)
        fail($sformatf("bench: the sync symbol at %0d has peak %0d against %0d before it, weak %0d, model's last search at %0d",
                       sync_start, sync.peak, held, sync.weak_peak, sync.symbol_start));
      expected = taken ? sync.peak : held;
      read_peak("after a CTRL.run write at a search's end", read);
      if (read.value !== 32'(expected))
        fail($sformatf("PEAK reads %0d after a write of %0d to CTRL.run with cfg_req %0d cycles before the load cycle of the sync symbol at %0d, expected %0d (its peak %0d, the one before %0d)",
                       read.value, value[attempt], load - write_request, sync_start, expected, sync.peak,
                       held));
      else
        note($sformatf("PEAK reads %0d after a write of %0d to CTRL.run with cfg_req %0d cycles before the load cycle, so the search was %0s",
                       read.value, value[attempt], load - write_request, taken ? "taken" : "not taken"));
      check_events(taken ? 3'b100 : 3'b000);
      reg_write(REG_EVENTS, 32'h7);
      regs.events[2:0] = 0;

      // timing again from a quick start; a run restarted by the write is stopped first
      if (value[attempt]) begin
        current.loss_expected = 1;
        stop_run(current);
        reg_write(REG_CTRL, 32'h0);
        if (current.stop_cycle < 0)
          current.stop_cycle = request_cycle + 1;
      end
      write_lock(40000);
      start_quick();
      wait_resolved();
      wait_windows(1);
    end
  endtask

  // Cycle in which the FIFO takes the run's word that holds a sample, predicted from the latest
  // word already taken when that word is still to come. The AFE must run without gaps.
  function automatic longint word_due(timing_run run, longint sample);
    longint known;
    known = word_written(run, sample);
    if (known >= 0)
      return known;
    for (longint earlier = sample - 4; earlier > sample - 4 * 256; earlier -= 4) begin
      known = word_written(run, earlier);
      if (known >= 0)
        return known + longint'($floor(real'(sample - earlier) * smp_period / core_period + 0.5));
    end
    return -1;
  endfunction

  // Stream position of the main path of the first sync symbol of which the stream holds no
  // training sample yet, so that a channel change now reaches all of it
  function automatic longint first_sync_to_come();
    int q;
    q = 0;
    while (signal.core_start(q) + signal.delay < stream.size())
      q += signal.period;
    return signal.core_start(q) + signal.delay + channel_main;
  endfunction

  // Start of the current run's sync symbol that holds the first sync symbol still to come
  function automatic longint sync_to_come();
    longint start;
    start = next_sync_decision() - CORE_SAMPLES - LAGS + 1;
    while (start + SYMBOL_SAMPLES <= first_sync_to_come())
      start += longint'(current.framer.period) * SYMBOL_SAMPLES;
    return start;
  endfunction

  // Symbols that an acquisition from sample 0 at origin searches until it meets a sync symbol
  // whose main path is at sync_at or a whole superframe later, well inside the lag window
  function automatic int symbols_to_lock(longint origin, longint sync_at);
    longint boundary;
    boundary = origin;
    for (int k = 0; k < 16; k++) begin
      for (longint at = sync_at; at < boundary + SYMBOL_SAMPLES; at += longint'(signal.period) * SYMBOL_SAMPLES)
        if (at >= boundary + 3 && at <= boundary + LAGS - 6)
          return k + 1;
      boundary += SYMBOL_SAMPLES;
      if ((k + 1) % signal.period == 0)
        boundary += LAGS;
    end
    return 17;
  endfunction

  // Move the channel delay so that an acquisition started at an arbitrary phase near origin meets
  // a sync symbol within a few symbols, not after a full turn of boundary moves. Of the delays
  // that do so soonest, the one nearest the first delay used is taken.
  int steer_home = -1;

  task automatic steer_sync(longint origin);
    longint core;
    int chosen;
    int chosen_symbols;
    core = first_sync_to_come() - signal.delay - channel_main;
    if (steer_home < 0)
      steer_home = signal.delay;
    chosen = signal.delay;
    chosen_symbols = 18;
    for (longint delay = stream.size() - core > 2 ? stream.size() - core : 2; delay < SYMBOL_SAMPLES + 64; delay++) begin
      int symbols;
      symbols = symbols_to_lock(origin, core + delay + channel_main);
      if (symbols < chosen_symbols
          || (symbols == chosen_symbols && (delay - steer_home) ** 2 < (chosen - steer_home) ** 2)) begin
        chosen = int'(delay);
        chosen_symbols = symbols;
      end
    end
    if (chosen != signal.delay)
      set_channel(signal.tap_values, chosen, channel_main);
    if (trace_windows)
      note($sformatf("steer: origin %0d, sync core at %0d, delay %0d, lock after %0d symbols", origin, core,
                     chosen, chosen_symbols));
  endtask

  // CTRL.run written (1 for a restart, 0 for a stop) with cfg_req in every cycle from the first
  // lag sample of a sync symbol's correlation to just past the load cycle of its search, one
  // write per sync symbol. As in write_at_search, the sync symbol is weak, so a result that the
  // lane takes loads PEAK and sets EVENTS.weak and changes nothing else. The aim comes from a
  // prediction of the FIFO's word cycles and may miss by a cycle, so each write is judged by the
  // load cycle measured afterwards, and the sweep goes on until every cycle has been met.
  task automatic sweep_run_writes(bit value);
    bit met[int];
    int first;
    int last_offset;
    int taken_count;
    int dropped_count;
    int same_peak;
    string kind;
    kind = value ? "restart" : "stop";
    first = -80;
    last_offset = 1;
    taken_count = 0;
    dropped_count = 0;
    same_peak = 0;
    for (int attempt = 0; attempt < 160; attempt++) begin
      int target;
      longint last;
      longint sync_start;
      longint predicted;
      longint load;
      longint write_request;
      longint lag_word;
      int offset;
      int held;
      int expected;
      bit taken;
      sync_t sync;
      status_t held_status;
      status_t after;
      logic [31:0] word;
      timing_run ended;
      peak_read read;

      target = first - 1;
      for (int d = first; d <= last_offset; d++)
        if (!met.exists(d)) begin
          target = d;
          break;
        end
      if (target < first)
        break;

      // a weak sync symbol whose peak differs from the last one taken
      if (!current_resolved() || current_lost()) begin
        fail($sformatf("bench: no locked run for the %s sweep", kind));
        return;
      end
      away_from_search();
      write_lock(262143);
      sync_start = sync_to_come();
      last = sync_start + CORE_SAMPLES + LAGS - 1;
      set_channel('{160, signal.tap_values[1] == 800 ? 900 : 800, 260, -120}, signal.delay, 1);
      while (afe_count < sync_start)
        @(posedge clk_core);
      held = current.framer.peak;
      reg_write(REG_EVENTS, 32'h7);
      regs.events[2:0] = 0;
      held_status = current.framer.status();

      // aim at the predicted load cycle
      predicted = word_due(current, last);
      if (predicted < 0 || load_delay < 0) begin
        fail("bench: the load cycle of the sync symbol's search cannot be predicted");
        return;
      end
      predicted += load_delay;
      while (cycle < predicted + target - 6)
        @(posedge clk_core);
      ended = current;
      stop_run(current);
      if (value) begin
        start_timing(afe_count, predicted + target);
      end else begin
        current.loss_expected = 1;
        aim_request(predicted + target);
        reg_write(REG_CTRL, 32'h0);
        if (current.stop_cycle < 0)
          current.stop_cycle = request_cycle + 1;
      end
      write_request = request_cycle;
      if (value)
        steer_sync(current.request_count - 3);

      // judge by the load cycle measured once the word of the last lag sample has come
      while (word_written(ended, last) < 0 || cycle <= word_written(ended, last) + load_delay + 2)
        @(posedge clk_core);
      load = word_written(ended, last) + load_delay;
      lag_word = word_written(ended, sync_start + CORE_SAMPLES - 1);
      offset = int'(write_request - load);
      if (attempt == 0) begin
        first = int'(lag_word - 2 - load);
        note($sformatf("%s sweep: cfg_req from %0d cycles before the load cycle, where the FIFO takes the first lag sample 2 cycles later, to %0d after it",
                       kind, -first, last_offset));
      end
      taken = write_request >= load - 1;
      sync = ended.framer.syncs[$];
      if (sync.symbol_start != sync_start || !sync.weak_peak)
        fail($sformatf("bench: the sync symbol at %0d is weak %0d, model's last search at %0d", sync_start,
                       sync.weak_peak, sync.symbol_start));
      if (sync.peak == held) begin
        note($sformatf("the sync symbol at %0d has the peak %0d of the one before, so the %s is not judged",
                       sync_start, held, kind));
        same_peak++;
      end else begin
        met[offset] = 1;
        taken_count += taken;
        dropped_count += !taken;
      end
      expected = taken ? sync.peak : held;

      // PEAK, EVENTS and the status word
      read_peak($sformatf("after a %s with cfg_req %0d cycles from the load cycle", kind, offset), read);
      if (read.value !== 32'(expected))
        fail($sformatf("PEAK reads %0d after a %s with cfg_req %0d cycles from the load cycle of the sync symbol at %0d, expected %0d (its peak %0d, the one before %0d)",
                       read.value, kind, offset, sync_start, expected, sync.peak, held));
      check_events(taken ? 3'b100 : 3'b000);
      reg_read(REG_STATUS, word);
      after = unpack_status(word);
      if (after.state != (value ? STATE_ACQUIRING : STATE_IDLE) || !tuple_equal(after, held_status))
        fail($sformatf("STATUS reads %h after a %s with cfg_req %0d cycles from the load cycle, expected state %0d with P %0d, s %0d, w %0d, epoch %0d",
                       word, kind, offset, value ? STATE_ACQUIRING : STATE_IDLE, held_status.prefix, held_status.start,
                       held_status.window, held_status.epoch));
      if (trace_windows)
        note($sformatf("%s with cfg_req %0d cycles from the load cycle: PEAK %0d, %0s", kind, offset,
                       read.value, taken ? "taken" : "not taken"));
      reg_write(REG_EVENTS, 32'h7);
      regs.events[2:0] = 0;

      // the acquisition that follows, with PEAK read through it
      if (value) begin
        write_lock(40000);
        current.lock = 40000;
      end else begin
        wait_cycles(200);
        read_peak($sformatf("with timing stopped after a stop with cfg_req %0d cycles from the load cycle", offset),
                  read);
        write_lock(40000);
        start_timing(quick_start(afe_count + 200));
      end
      watch_acquisition(97, 60000);
      if (!value)
        wait_windows(1);
    end
    begin
      string missed;
      missed = "";
      for (int d = first; d <= last_offset; d++)
        if (!met.exists(d))
          missed = {missed, $sformatf(" %0d", d)};
      note($sformatf("%s sweep: %0d writes, %0d with the result taken, %0d without", kind, taken_count + dropped_count,
                     taken_count, dropped_count));
      if (missed != "")
        fail($sformatf("bench: the %s sweep met no load cycle at offsets%s", kind, missed));
      if (!value && str_lane_clock_watch::count(str_lane_clock_watch::CORRELATOR) > 0
          && (stops_quiet == 0 || stops_running == 0))
        fail($sformatf("bench: the correlator clock was judged after %0d stops past a search and %0d within a correlation",
                       stops_quiet, stops_running));
      if (same_peak > 8)
        fail($sformatf("bench: %0d sync symbols of the %s sweep had the peak of the one before", same_peak, kind));
      if (taken_count == 0 || dropped_count == 0)
        fail($sformatf("bench: the %s sweep took %0d results and dropped %0d", kind, taken_count, dropped_count));
    end
  endtask

  // Index of the current run's searched symbol that starts at the given sample, or -1
  function automatic int sync_index(longint start);
    foreach (current.framer.syncs[i])
      if (current.framer.syncs[i].symbol_start == start)
        return i;
    return -1;
  endfunction

  // Two start changes at two sync symbols in a row, the second decided while the rotation of the
  // first still waits, because the stand-in FFT holds back the tones of the windows before it. The
  // lane makes one rotation by the sum of both, one step of EPOCH and one set of EVENTS.moved, and
  // reports the second start with the new epoch alone.
  task automatic test_merge();
    for (int attempt = 0; attempt < 4 && merges == 0; attempt++) begin
      int old_epoch;
      int step;
      int first_index;
      int second_index;
      int window_after;
      int status_from;
      int epoch_changes;
      longint first_start;
      longint second_start;
      longint first_main;
      longint event_cycle;
      longint limit;
      sync_t first_sync;
      sync_t second_sync;
      status_t held_status;
      status_t shown;
      logic [31:0] value;

      // start with no rotation pending and EVENTS.moved clear
      drain_tones();
      away_from_sync(200);
      limit = cycle + 20000;
      while (rotation_pending() && cycle < limit)
        @(posedge clk_core);
      reg_write(REG_EVENTS, 32'h8);
      old_epoch = reported_epoch;
      reg_read(REG_STATUS, value);
      held_status = unpack_status(value);
      step = current.framer.window > LAGS / 2 ? -3 : 3;
      status_from = status_log.size();

      // hold the tones, then move the main path at two sync symbols in a row
      tones_held = 1;
      first_start = sync_to_come();
      first_main = first_sync_to_come() + step;
      set_channel('{160, 900, 260, -120}, signal.delay + step, 1);
      while (stream.size() <= first_main + CORE_SAMPLES + 8)
        @(posedge clk_core);
      second_start = first_start + longint'(current.framer.period) * SYMBOL_SAMPLES;
      set_channel('{160, 900, 260, -120}, signal.delay + step, 1);
      note($sformatf("tones held, channel delay moved by %0d at the sync symbols at %0d and %0d", step,
                     first_start, second_start));
      while (sync_index(first_start) < 0)
        @(posedge clk_core);
      first_index = sync_index(first_start);
      first_sync = current.framer.syncs[first_index];
      if (first_sync.delta == 0) begin
        note("the first channel change moves no window start");
        tones_held = 0;
        continue;
      end
      merge_armed = 1;
      while (sync_index(second_start) < 0)
        @(posedge clk_core);
      merge_armed = 0;
      second_index = sync_index(second_start);
      second_sync = current.framer.syncs[second_index];
      if (merges == 0) begin
        note("the second channel change moves no window start");
        tones_held = 0;
        continue;
      end

      // while the rotation waits, once a window with the second start has been sent
      window_after = -1;
      limit = cycle + 20000;
      while (window_after < 0 && cycle < limit) begin
        foreach (current.framer.windows[i])
          if (window_after < 0 && current.framer.windows[i].symbol_start > second_start)
            window_after = i;
        @(posedge clk_core);
      end
      while (current.windows_received <= window_after && cycle < limit)
        @(posedge clk_core);
      if (cycle >= limit)
        fail("bench: no window with the second start was sent");
      reg_expect(REG_EPOCH, 32'(old_epoch));
      reg_read(REG_EVENTS, value);
      if (value[EVENT_MOVED] !== 1'b0)
        fail($sformatf("EVENTS reads 0x%h while the merged rotation waits for the tones", value));
      reg_read(REG_STATUS, value);
      shown = unpack_status(value);
      if (!tuple_equal(shown, held_status) || shown.state != STATE_LOCKED)
        fail($sformatf("STATUS reads %h while the merged rotation waits, expected P %0d, s %0d, w %0d, epoch %0d",
                       value, held_status.prefix, held_status.start, held_status.window, held_status.epoch));

      // the tones, the rotation and its one status event
      tones_held = 0;
      wait_epoch_event((old_epoch + 1) % 256, event_cycle);
      second_sync = current.framer.syncs[second_index];
      if (!tuple_equal(last_status, sync_tuple(second_sync)))
        fail($sformatf("status P %0d, s %0d, w %0d, epoch %0d after the merged rotation, expected P %0d, s %0d, w %0d, epoch %0d",
                       last_status.prefix, last_status.start, last_status.window, last_status.epoch,
                       second_sync.prefix, second_sync.start, second_sync.window, second_sync.epoch));
      reg_expect(REG_EPOCH, 32'((old_epoch + 1) % 256));
      reg_read(REG_EVENTS, value);
      if (value[EVENT_MOVED] !== 1'b1)
        fail($sformatf("EVENTS reads 0x%h after the merged rotation", value));

      // no second step and no second set once moved is cleared
      reg_write(REG_EVENTS, 32'h8);
      drain_tones();
      wait_windows(current.framer.period);
      away_from_sync(1200);
      reg_read(REG_EVENTS, value);
      if (value[EVENT_MOVED] !== 1'b0)
        fail($sformatf("EVENTS reads 0x%h after a clear that followed the merged rotation", value));
      reg_expect(REG_EPOCH, 32'((old_epoch + 1) % 256));
      epoch_changes = 0;
      for (int i = status_from; i < status_log.size(); i++) begin
        if (status_log[i].epoch != old_epoch)
          epoch_changes++;
        if (status_log[i].window == first_sync.window && first_sync.window != second_sync.window
            && first_sync.window != held_status.window)
          fail($sformatf("a status event showed the first start w %0d, which the merge overtook", first_sync.window));
      end
      if (epoch_changes != 1 || reported_epoch != (old_epoch + 1) % 256)
        fail($sformatf("%0d status events with a new epoch over the merge, epoch %0d reported, expected one step from %0d",
                       epoch_changes, reported_epoch, old_epoch));
      check_all_taps();
      note($sformatf("merged rotation by %0d samples (%0d and %0d), epoch %0d", rotation_delta[(old_epoch + 1) % 256],
                     first_sync.delta, second_sync.delta, (old_epoch + 1) % 256));
      foreach (merged_choice[key])
        note($sformatf("window %0d, sent between the two changes, was equalized with the taps of epoch %0d",
                       key % 1000000, merged_choice[key]));
    end
    if (merges == 0)
      fail("bench: no two start changes were merged");
  endtask

  // Wait for a beat in the middle of a window burst
  task automatic wait_mid_burst();
    longint start;
    start = cycle;
    while (!(window_active && beats >= 60)) begin
      if (cycle - start > 20000) begin
        fail("bench: no window burst");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Timing restarted one symbol before a sync symbol, so that a data symbol is searched before
  // the lock, and PEAK read around the lock's cfg_event. A read whose cfg_req comes three or more
  // cycles before the event returns the data symbol's peak, a later one the lock symbol's.
  task automatic meet_lock_event();
    longint origin_offset;
    longint event_delay;
    int spacing;
    bit met[int];
    origin_offset = -3;
    event_delay = -1;
    spacing = 4;
    record_samples = 1;
    for (int attempt = 0; attempt < 16 && !(met.exists(2) && met.exists(3)); attempt++) begin
      longint at;
      longint last;
      longint predicted;
      longint limit;
      longint lock_event;
      int target;
      int index;
      int previous_peak;
      int lock_peak;
      int carried[$];
      string offsets;
      peak_read read;
      peak_read reads[$];
      sync_t lock;

      // restart from a data symbol
      at = quick_start(afe_count + 400 + SYMBOL_SAMPLES) - SYMBOL_SAMPLES;
      while (afe_count < at)
        @(posedge clk_core);
      stop_run(current);
      start_timing(afe_count);
      read_peak("after CTRL.run", read);

      // reads from a few spacings before the predicted event until just after the event
      last = current.request_count + origin_offset + SYMBOL_SAMPLES + CORE_SAMPLES + LAGS - 1;
      limit = cycle + 4000;
      while (afe_count <= last && cycle < limit)
        @(posedge clk_core);
      target = attempt % 2 == 0 ? 3 : 2;
      predicted = event_delay < 0 ? -1 : sample_cycle[last] + event_delay;
      if (predicted >= 0)
        while (cycle < predicted - target - 2 * spacing - 2)
          @(posedge clk_core);
      do begin
        read_peak("near the lock", read);
        if (reads.size() > 0)
          spacing = int'(read.request_cycle - reads[$].request_cycle);
        reads.push_back(read);
      end while ((current.lock_event_cycle < 0 || read.request_cycle <= current.lock_event_cycle + 1)
                 && cycle < limit);
      lock_event = current.lock_event_cycle;
      wait_resolved();
      if (!current.resolved || lock_event < 0) begin
        fail("bench: the restarted lane did not lock");
        break;
      end

      // the lock symbol and the peak before it
      index = lock_index(current.framer);
      lock = current.framer.syncs[index];
      lock_peak = lock.peak;
      if (index > 0) begin
        previous_peak = current.framer.syncs[index - 1].peak;
      end else begin
        if (peak_choices(current.previous, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, carried) != 1
            || carried.size() != 1) begin
          fail("bench: the peak before the lock is not known");
          break;
        end
        previous_peak = carried[0];
      end

      // each read against the event
      offsets = "";
      foreach (reads[i]) begin
        longint ahead;
        int expected;
        ahead = lock_event - reads[i].request_cycle;
        expected = ahead >= 3 ? previous_peak : lock_peak;
        offsets = {offsets, $sformatf(" %0d", ahead)};
        if (reads[i].value !== 32'(expected))
          fail($sformatf("PEAK read with cfg_req %0d cycles before the lock's cfg_event is %0d, expected %0d (peak before the lock %0d, at the lock %0d)",
                         ahead, reads[i].value, expected, previous_peak, lock_peak));
        if (previous_peak != lock_peak && (ahead == 2 || ahead == 3))
          met[int'(ahead)] = 1;
      end
      note($sformatf("attempt %0d: lock's cfg_event in cycle %0d (predicted %0d), peak %0d before, %0d at the lock, reads with cfg_req this many cycles before it:%s",
                     attempt, lock_event, predicted, previous_peak, lock_peak, offsets));
      if (previous_peak == lock_peak)
        note("bench: the peaks before and at the lock are equal, so this attempt shows nothing");

      // the next attempt's prediction
      origin_offset = current.origin - current.request_count;
      event_delay = lock_event - sample_cycle[lock.symbol_start + CORE_SAMPLES + LAGS - 1];
      wait_windows(1);
    end
    record_samples = 0;
    sample_cycle.delete();
    if (!(met.exists(2) && met.exists(3)))
      fail($sformatf("bench: no reads met the lock's cfg_event at both 3 and 2 cycles (%0d, %0d)",
                     met.exists(3), met.exists(2)));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Model against hand-calculated values
  task automatic test_model();
    logic [CORE_SAMPLES-1:0] signs;
    str_search search;
    str_stream x;
    str_framer framer;
    cplx_t z;
    cplx_t w;
    bit clip;
    sync_t lock;
    str_signal source;
    str_top_model top;
    logic [31:0] response[$];
    logic [31:0] request[$];
    str_tap_store store;
    str_tap_store saved;
    str_lane_regs lane;
    logic [31:0] rdata;
    int saved_peak;

    note("model: training PRBS");
    signs = training_signs(1);
    if (signs[31:0] !== 32'h2800_6000)
      fail($sformatf("PRBS seed 1 gives %b", signs[31:0]));
    if (training_signs(0) !== signs)
      fail("PRBS seed 0 differs from seed 1");
    if ($countones(signs) != 190)
      fail($sformatf("PRBS seed 1 has %0d ones, expected 190", $countones(signs)));
    signs = training_signs(15'h5A5A);
    if (signs[31:0] !== 32'h6333_7BBB)
      fail($sformatf("PRBS seed 0x5A5A gives %b", signs[31:0]));
    if ($countones(signs) != 241)
      fail($sformatf("PRBS seed 0x5A5A has %0d ones, expected 241", $countones(signs)));

    note("model: energies and the window search");
    search = new(12, 0, 255);
    for (int l = 0; l < 12; l++)
      search.corr[l] = 0;
    search.corr[2] = 20;
    search.corr[11] = -20;
    search.select();
    if (search.total != 800 || search.prefix != 10 || search.start != 2 || search.window != 11
        || search.peak != 400)
      fail($sformatf("search: total %0d P %0d s %0d w %0d peak %0d, expected 800 10 2 11 400",
                     search.total, search.prefix, search.start, search.window, search.peak));
    if (search.best[8] != 400 || search.best_start[8] != 0 || search.best[11] != 800
        || search.best_start[11] != 1)
      fail("search: best(8) or best(11) differ from hand values");
    search.threshold = 128;
    search.select();
    if (search.target != 400 || search.prefix != 8 || search.start != 0 || search.window != 7)
      fail($sformatf("search at t 128: target %0d P %0d s %0d w %0d", search.target,
                     search.prefix, search.start, search.window));
    search.shift = 9;
    search.corr[0] = -300000;
    search.corr[1] = 511 << 9;
    search.corr[2] = (511 << 9) - 1;
    search.select();
    if (search.energy[0] != 261121 || search.energy[1] != 261121 || search.energy[2] != 260100)
      fail($sformatf("energies %0d %0d %0d, expected 261121 261121 260100", search.energy[0],
                     search.energy[1], search.energy[2]));

    note("model: acquisition on a hand-built stream");
    x = new;
    signs = training_signs(15'h2B);
    for (int n = 0; n < 3000; n++)
      x.push(0);
    for (int n = 0; n < CORE_SAMPLES; n++)
      x.samples[1130 + n] = signs[n] ? -1000 : 1000;
    framer = new(32);
    framer.configure(15'h2B, 10, 192, 40000, 2);
    if (!framer.acquire(x, 0, 2999, lock))
      fail("acquisition found no lock");
    else if (lock.symbol_start != 1120 || framer.moves != 1 || framer.correlated != 3
             || lock.peak != 250000 || lock.prefix != 8 || lock.start != 5 || lock.window != 12
             || framer.search.total != 258787 || framer.search.corr[10] != 512000
             || lock.delta != 0 || lock.epoch != 0)
      fail($sformatf("lock at %0d after %0d moves, peak %0d, P %0d s %0d w %0d total %0d",
                     lock.symbol_start, framer.moves, lock.peak, lock.prefix, lock.start,
                     lock.window, framer.search.total));
    if (framer.peak != 250000 || framer.syncs[0].peak != 0)
      fail($sformatf("PEAK after the lock %0d, after the first symbol %0d, expected 250000 and 0",
                     framer.peak, framer.syncs[0].peak));

    // the symbol after the lock symbol, training at half amplitude: peak 62500, not taken
    for (int n = 0; n < CORE_SAMPLES; n++)
      x.samples[1680 + n] = signs[n] ? -500 : 500;
    search = new(32, 10, 192);
    search.run(x, 1664, signs);
    if (search.peak != 62500)
      fail($sformatf("bench: the symbol after the lock symbol has peak %0d, not 62500", search.peak));
    if (!framer.step(x) || framer.peak != 250000 || framer.syncs.size() != 3 || framer.windows.size() != 1)
      fail($sformatf("PEAK %0d after the symbol after the lock, %0d results taken, %0d windows; expected 250000, 3 and 1",
                     framer.peak, framer.syncs.size(), framer.windows.size()));
    for (int n = 3000; n < 4000; n++)
      x.push(n % 2000);
    while (framer.step(x)) begin
    end
    if (framer.peak != framer.syncs[$].peak || framer.syncs.size() != 5)
      fail($sformatf("PEAK %0d after %0d searches, the last one's peak %0d", framer.peak,
                     framer.syncs.size(), framer.syncs[$].peak));
    if (framer.syncs[3].symbol_start != 2208 || !framer.syncs[3].weak_peak || framer.syncs[3].peak != 0)
      fail("the sync symbol of zeros after the lock is not weak with peak 0");
    if (framer.syncs[4].symbol_start != 3296 || framer.syncs[4].peak == 0)
      fail("the second sync symbol after the lock is not searched");
    if (framer.windows.size() < 1 || framer.windows[0].first != 1676
        || framer.windows[0].symbol_start != 1664)
      fail("first window after the lock is not at sample 1676");
    saved_peak = framer.peak;
    framer.run(0);
    if (framer.peak != saved_peak)
      fail("PEAK not kept over a new run");
    framer.reset();
    if (framer.peak != 0)
      fail("PEAK not cleared by a reset");
    framer = new(32);
    framer.configure(1, 10, 192, 40000, 2);
    framer.run(0);
    x = new;
    for (int n = 0; n < 3000; n++)
      x.push(0);
    foreach (framer.windows[i]) begin
    end
    begin
      longint starts[5];
      starts = '{0, 544, 1120, 1664, 2240};
      foreach (starts[i]) begin
        if (framer.boundary != starts[i])
          fail($sformatf("symbol %0d of acquisition starts at %0d, expected %0d", i,
                         framer.boundary, starts[i]));
        void'(framer.step(x));
      end
    end

    note("model: rotation and the equalizer");
    if (cos_q15(0) != 32767 || sin_q15(0) != 0 || cos_q15(1) != 32765 || sin_q15(1) != 402
        || cos_q15(64) != 23170 || sin_q15(64) != 23170 || cos_q15(100) != 11039
        || sin_q15(100) != 30852 || cos_q15(128) != 0 || sin_q15(128) != 32767
        || cos_q15(200) != -25329 || sin_q15(200) != 20787 || cos_q15(256) != -32767
        || sin_q15(256) != 0 || cos_q15(300) != -28105 || sin_q15(300) != -16846
        || cos_q15(384) != 0 || sin_q15(384) != -32767 || cos_q15(511) != 32765
        || sin_q15(511) != -402)
      fail("C(a) or S(a) differ from the table");
    if (phase_index(3, -5) != 497 || phase_index(-1, 7) != 505 || phase_index(255, 511) != 257)
      fail("phase index");
    w = rotate_tap(cplx_t'{1000, 0}, 128, clip);
    if (w.re != 0 || w.im != -1000 || clip)
      fail($sformatf("rotate (1000, 0) by 128: (%0d, %0d)", w.re, w.im));
    w = rotate_tap(cplx_t'{32767, 32767}, 64, clip);
    if (w.re != 32767 || w.im != 0 || !clip)
      fail($sformatf("rotate (32767, 32767) by 64: (%0d, %0d) %b", w.re, w.im, clip));
    w = rotate_tap(cplx_t'{-32768, 0}, 0, clip);
    if (w.re != -32767 || w.im != 0 || clip)
      fail($sformatf("rotate (-32768, 0) by 0: (%0d, %0d)", w.re, w.im));
    w = rotate_tap(cplx_t'{1000, 500}, 1, clip);
    if (w.re != 1006 || w.im != 488)
      fail($sformatf("rotate (1000, 500) by 1: (%0d, %0d)", w.re, w.im));
    w = rotate_tap(cplx_t'{-1200, 700}, 300, clip);
    if (w.re != 669 || w.im != -1217)
      fail($sformatf("rotate (-1200, 700) by 300: (%0d, %0d)", w.re, w.im));
    z = equalize(cplx_t'{16384, 0}, cplx_t'{0, 0}, cplx_t'{1000, -2000}, cplx_t'{0, 0}, clip);
    if (z.re != 63 || z.im != -125 || clip)
      fail($sformatf("equalize: (%0d, %0d)", z.re, z.im));
    z = equalize(cplx_t'{16384, 0}, cplx_t'{0, 8192}, cplx_t'{1000, -2000}, cplx_t'{400, 300},
                 clip);
    if (z.re != 53 || z.im != -112 || clip)
      fail($sformatf("equalize with W1: (%0d, %0d)", z.re, z.im));
    z = equalize(cplx_t'{32767, 0}, cplx_t'{0, 0}, cplx_t'{32767, 0}, cplx_t'{0, 0}, clip);
    if (z.re != 4095 || z.im != 0 || !clip)
      fail($sformatf("equalize at full scale: (%0d, %0d) %b", z.re, z.im, clip));
    z = equalize(cplx_t'{-20000, 15000}, cplx_t'{3000, -4000}, cplx_t'{-9000, 12000},
                 cplx_t'{7000, 5000}, clip);
    if (z.re != 156 || z.im != -1480 || clip)
      fail($sformatf("equalize: (%0d, %0d)", z.re, z.im));
    store = new;
    saved = new;
    for (int k = 0; k < TONES; k++)
      store.write(k, pack_taps(cplx_t'{k * 37 - 4000, 3000 - k * 11}, cplx_t'{k - 100, 50}));
    saved.copy_from(store);
    store.realign(5);
    store.realign(-5);
    for (int k = 0; k < TONES; k++) begin
      if (store.w0[k].re - saved.w0[k].re > 2 || saved.w0[k].re - store.w0[k].re > 2
          || store.w1[k].im - saved.w1[k].im > 2 || saved.w1[k].im - store.w1[k].im > 2)
        fail($sformatf("rotation by 5 and back moves tap %0d by more than 2", k));
    end
    if (store.epoch != 2)
      fail("two rotations give epoch 2");

    note("model: words, tone order, demapper beats and packets");
    if (pack_cplx16(cplx_t'{-2, 3}) !== 32'h0003_FFFE || unpack_cplx13(26'h3FFF).re != -1
        || unpack_cplx13(26'h3FFF).im != 1)
      fail("complex packing");
    if (pack_status(status_t'{3, 2, 12, 20, 9}) !== 32'h038C_1409)
      fail("status word packing");
    x = new;
    x.push(1);
    x.push(-1);
    x.push(2047);
    x.push(-2048);
    if (x.beat(0) !== 48'h800_7FF_FFF_001)
      fail($sformatf("window beat %h", x.beat(0)));
    if (bitrev8(1) != 128 || bitrev8(6) != 96 || bitrev8(15) != 240 || bitrev8(200) != 19)
      fail("bitrev");
    for (int j = 0; j < WINDOW_BEATS; j++)
      if (reorder_bank(bitrev8(2 * j)) != 0 || reorder_bank(bitrev8(2 * j + 1)) != 1)
        fail($sformatf("FFT beat %0d does not hold one tone of each bank", j));
    if (pack_dmp_beat(dmp_beat_t'{26'h3FFF, 26'h0, 1'b1, 1'b0, 1'b0, 5, 2})
        !== 64'h8290_0000_0000_3FFF)
      fail("demapper beat packing");
    if (request_header(OP_WRITE_TAP, 2, 0, 100, 5) !== 32'h3800_6405)
      fail("request header");
    top = new;
    request = '{request_header(OP_WRITE_REG, 0, 1, TOP_LANE_EN), 32'h5};
    top.respond(request, response);
    if (response.size() != 1 || response[0] !== 32'h8200_0100)
      fail("LANE_EN write response");
    request = '{request_header(OP_READ_REG, 3, 1, TOP_ID)};
    top.respond(request, response);
    if (response.size() != 2 || response[0] !== 32'h9E00_0000 || response[1] !== 32'h5354_0102)
      fail("ID read response");
    request = '{request_header(OP_READ_REG, 1, 0, REG_STATUS)};
    top.respond(request, response);
    if (response.size() != 1 || response[0] !== 32'hA400_0504)
      fail("access to a disabled lane");
    top.lane_alive = 4'h5;
    request = '{request_header(OP_WRITE_TAP, 2, 0, 100, 5), 32'h1, 32'h2};
    top.respond(request, response);
    if (response.size() != 1 || response[0] !== 32'hA800_6402)
      fail("stale tap write response");
    request = '{request_header(OP_WRITE_TAP, 2, 0, 100, 0), 32'h0003_FFFE, 32'h2};
    top.respond(request, response);
    request = '{request_header(OP_READ_TAP, 2, 0, 100)};
    top.respond(request, response);
    if (response.size() != 3 || response[0] !== 32'h9800_6400 || response[1] !== 32'h0003_FFFE
        || response[2] !== 32'h2)
      fail("tap read response");
    request = '{request_header(OP_WRITE_REG, 0, 0, REG_STATUS), 32'h0};
    top.respond(request, response);
    if (response[0] !== 32'hA000_0501)
      fail("write to a read-only register");
    request = '{32'h7000_0000};
    top.respond(request, response);
    if (response[0] !== 32'hA000_0001)
      fail("unknown operation");
    top.lanes[0].peak = 18'h1_5A5A;
    request = '{request_header(OP_READ_REG, 0, 0, REG_PEAK)};
    top.respond(request, response);
    if (response.size() != 2 || response[0] !== 32'h9000_0800 || response[1] !== 32'h0001_5A5A)
      fail("PEAK read response");
    request = '{request_header(OP_WRITE_REG, 2, 0, REG_PEAK), 32'h0};
    top.respond(request, response);
    if (response.size() != 1 || response[0] !== 32'hA800_0801)
      fail("write to PEAK");
    request = '{request_header(OP_READ_REG, 0, 0, 8'h09)};
    top.respond(request, response);
    if (response.size() != 1 || response[0] !== 32'hA000_0901)
      fail("read of lane address 0x09");
    lane = new;
    lane.peak = 18'h2_0001;
    if (lane.access(1, REG_PEAK, 32'h0, rdata) !== ERR_ACCESS || lane.peak != 18'h2_0001
        || lane.access(0, REG_PEAK, 32'h0, rdata) !== ERR_NONE || rdata !== 32'h0002_0001
        || lane.access(0, 8'h09, 32'h0, rdata) !== ERR_ACCESS
        || lane.access(1, 8'h09, 32'h0, rdata) !== ERR_ACCESS)
      fail("PEAK in the lane register model");
    lane.reset();
    if (lane.peak != 0 || str_lane_regs::mask(REG_PEAK) !== 32'h0003_FFFF)
      fail("PEAK reset value or mask");

    note("model: EVENTS.moved");
    lane = new;
    if (str_lane_regs::mask(REG_EVENTS) !== 32'h0000_000F)
      fail("EVENTS mask");
    lane.realigned();
    if (lane.access(0, REG_EVENTS, 32'h0, rdata) !== ERR_NONE || rdata !== 32'h0000_0008)
      fail($sformatf("EVENTS reads 0x%h after a realignment", rdata));
    void'(lane.access(1, REG_EVENTS, 32'hFFFF_FFF7, rdata));
    if (rdata !== 32'h0000_0008)
      fail("a write of 1 to bits other than 3 clears EVENTS.moved");
    void'(lane.access(1, REG_EVENTS, 32'h0000_0008, rdata));
    if (rdata !== 32'h0)
      fail("a write of 1 to bit 3 leaves EVENTS.moved");
    lane.events = 4'b0110;
    void'(lane.access(1, REG_EVENTS, 32'h0000_000C, rdata));
    lane.realigned();
    if (lane.events !== 4'b1010)
      fail($sformatf("EVENTS 0b%b after a clear of bits 2 and 3 in the cycle of a realignment", lane.events));
    lane.reset();
    if (lane.events !== 4'b0)
      fail("EVENTS.moved not cleared by a reset");
    top = new;
    top.lane_en = 4'h2;
    top.lane_alive = 4'h2;
    top.lanes[1].realigned();
    request = '{request_header(OP_READ_REG, 1, 0, REG_EVENTS)};
    top.respond(request, response);
    if (response.size() != 2 || response[0] !== 32'h9400_0600 || response[1] !== 32'h0000_0008)
      fail("EVENTS read response with moved set");

    note("model: test signal");
    x = new;
    source = new(15'h2B, 2, 3000, 500, 99);
    source.next_symbol(x);
    signs = training_signs(15'h2B);
    for (int n = 0; n < CORE_SAMPLES; n++)
      if (x.at(PREFIX_SAMPLES + n) != (signs[n] ? -2048 : 2047))
        fail($sformatf("sync sample %0d is %0d", n, x.at(PREFIX_SAMPLES + n)));
    for (int n = 0; n < PREFIX_SAMPLES; n++)
      if (x.at(n) != x.at(CORE_SAMPLES + n))
        fail("cyclic prefix");
    if (source.clipped != SYMBOL_SAMPLES)
      fail($sformatf("%0d samples limited to 12 bits, expected 544", source.clipped));
    source.set_channel('{512, 256}, 3);
    source.next_symbol(x);
    if (x.at(SYMBOL_SAMPLES + 10) != ((512 * source.sent[SYMBOL_SAMPLES + 7]
                                       + 256 * source.sent[SYMBOL_SAMPLES + 6] + 512) >>> 10))
      fail("channel convolution");
  endtask

  // Registers, tap store access, cfg_alive and reset outputs
  task automatic test_regs();
    logic [7:0] error;
    logic [63:0] rdata;
    power_up();
    cfg_scramble = 1;
    note("reset values");
    expect_core_reset_state();

    note("read-write registers");
    reg_write(REG_SEED, 32'h0000_4321);
    reg_expect(REG_SEED, 32'h0000_4321);
    reg_write(REG_SEED, 32'hFFFF_FFFF);
    reg_expect(REG_SEED, 32'h0000_7FFF);
    reg_write(REG_SEARCH, 32'h0000_A50C);
    reg_expect(REG_SEARCH, 32'h0000_A50C);
    reg_write(REG_LOCK, 32'h0002_ABCD);
    reg_expect(REG_LOCK, 32'h0002_ABCD);
    reg_write(REG_SYNC, 32'h0000_00FF);
    reg_expect(REG_SYNC, 32'h0000_00FF);
    reg_write(REG_SYNC, 32'h0000_0002);
    reg_expect(REG_SYNC, 32'h0000_0002);

    note("read-only and unknown addresses");
    reg_write(REG_STATUS, 32'h1234_5678);
    reg_write(REG_EPOCH, 32'h0000_0001);
    reg_expect(REG_EPOCH, 0);
    reg_write(REG_EVENTS, 32'h0000_0007);
    reg_expect(REG_EVENTS, 0);
    for (int addr = 9; addr < 256; addr += 31) begin
      cfg_access(0, 0, addr, 0, 64'h0, error, rdata);
      if (error !== ERR_ACCESS)
        fail($sformatf("read of address 0x%h: error 0x%h", addr, error));
      cfg_access(1, 0, addr, 0, 64'h1, error, rdata);
      if (error !== ERR_ACCESS)
        fail($sformatf("write of address 0x%h: error 0x%h", addr, error));
    end

    note("PEAK: read-only, 0 from reset");
    reg_expect(REG_PEAK, 0);
    reg_write(REG_PEAK, 32'h0003_FFFF);
    reg_expect(REG_PEAK, 0);

    note("tap store");
    load_taps(32767);
    check_all_taps();
    tap_write(17, 64'h1111_2222_3333_4444, 5, error);
    if (error !== ERR_STALE_EPOCH)
      fail($sformatf("tap write with epoch 5 at epoch 0: error 0x%h", error));
    tap_expect(17);
    tap_write(255, 64'h8000_7FFF_7FFF_8000, 0, error);
    tap_expect(255);

    note("CTRL.run starts and stops timing");
    standard_lane(8000);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    reg_expect(REG_STATUS, {8'h0, 2'(STATE_ACQUIRING), 22'h0});
    if (last_status.state != STATE_ACQUIRING)
      fail("no status event for the acquiring state");
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(40);
    reg_expect(REG_STATUS, 0);
    if (last_status.state != STATE_IDLE)
      fail("no status event for the idle state");
    reg_expect(REG_EVENTS, 0);

    note("cfg_lane_en holds the lane in reset");
    lane_disable(16);
    expect_core_reset_state();
    note("rst_core_n at its minimum length");
    pulse_reset(1, 0);
    expect_core_reset_state();
    cfg_scramble = 0;
  endtask

  // PEAK through acquisition, lock, weak syncs, a loss of timing, new runs and resets
  task automatic test_peak();
    peak_read read;
    note("PEAK: a data symbol searched, then the lock and the syncs after it");
    standard_lane(6000);
    start_timing(quick_start(afe_count + 400 + SYMBOL_SAMPLES) - SYMBOL_SAMPLES);
    read_peak("after CTRL.run", read);
    watch_acquisition(100, 60000);
    watch_symbols(2 * lane_period, 90, "while locked");

    note("PEAK after weak syncs, with LOCK.threshold above every peak");
    away_from_search();
    write_lock(262143);
    set_channel('{160, 700, 260, -120}, signal.delay, 1);
    watch_symbols(lane_period + 1, 120, "after a weak sync");
    away_from_search();
    read_peak("after a weak sync", read);
    note($sformatf("PEAK reads %0d after a weak sync of peak %0d", read.value,
                   current.framer.syncs[$].peak));
    if (!current.framer.syncs[$].weak_peak)
      fail("bench: the last sync symbol was not weak");
    check_events(3'b100);
    reg_write(REG_EVENTS, 32'h4);
    regs.events[2:0] = 0;
    write_lock(40000);
    set_channel('{160, 900, 260, -120}, signal.delay, 1);
    watch_symbols(lane_period + 1, 120, "after the weak syncs");

    note("PEAK kept over a loss of timing");
    away_from_search();
    read_peak("before rst_smp_n", read);
    pulse_reset(0, 1);
    expect_loss(1);
    read_peak("after a loss of timing", read);
    note($sformatf("PEAK reads %0d after the loss of timing", read.value));

    note("PEAK kept over new runs, and read as the lock's cfg_event comes");
    meet_lock_event();

    note("PEAK kept when timing stops during a sync symbol's search");
    stop_in_search();

    note("PEAK around a CTRL.run write at the end of a sync symbol's search");
    write_at_search();

    note("PEAK cleared by rst_core_n alone in a window burst");
    away_from_search();
    read_peak("before rst_core_n", read);
    note($sformatf("PEAK reads %0d before the reset", read.value));
    if (current.framer.peak == 0)
      fail("bench: the model's peak is 0 before the reset");
    wait_mid_burst();
    pulse_reset(1, 0);
    expect_peak_cleared("rst_core_n alone");
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);

    note("PEAK cleared by cfg_lane_en low in a window burst");
    away_from_search();
    read_peak("before cfg_lane_en low", read);
    note($sformatf("PEAK reads %0d before the lane is disabled", read.value));
    if (current.framer.peak == 0)
      fail("bench: the model's peak is 0 before the lane is disabled");
    wait_mid_burst();
    lane_disable(16);
    expect_peak_cleared("cfg_lane_en low");
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);
    drain_tones();
    note($sformatf("%0d PEAK reads judged, %0d of them with one value allowed, %0d values, %0d after the symbol after a lock",
                   peak_judged, peak_single, peak_seen.num(), peak_past_lock));
    if (peak_single < 20 || peak_seen.num() < 4)
      fail("bench: too few PEAK reads with one expected value");
    if (peak_past_lock == 0)
      fail("bench: no PEAK read after the search of the symbol after a lock");
  endtask

  // Lock, streaming with taps, start changes and weak syncs that keep the timing
  task automatic test_lock();
    new_signal(4, 1000, 700);
    power_up();
    standard_lane(6000);
    grant_delay_min = 0;
    grant_delay_max = 40;
    ready_drop_percent = 10;
    status_timing_check = 1;
    start_quick();
    wait_resolved();
    wait_windows(6);
    set_channel('{160, 900, 260, -120}, signal.delay + 3, 1);
    wait_windows(6);
    set_channel('{-200, 300, 900, 100, 200}, signal.delay - 5, 2);
    wait_windows(6);
    drain_tones();
    note("lock threshold above the peak: the weak syncs keep the timing");
    away_from_sync(200);
    write_lock(262143);
    wait_windows(6);
    set_channel('{-200, 300, 900, 100, 200}, signal.delay + 4, 2);
    wait_windows(6);
    drain_tones();
    check_events(3'b100);
    reg_write(REG_EVENTS, 32'h4);
    regs.events[2:0] = 0;
    check_events(3'b000);
    reg_expect(REG_EPOCH, store_epoch);
    check_all_taps();

    note("CTRL.run written again between a window's decision and its last sample");
    away_from_sync(200);
    write_lock(40000);
    restart_in_window();
    wait_resolved(200000);
    wait_windows(4);
    drain_tones();
  endtask

  // Restart timing at sample 470 of a data symbol, after the lane has fixed its window and before the window's last sample
  task automatic restart_in_window();
    longint position;
    int next_index;
    longint limit;
    limit = cycle + 20000;
    do begin
      @(posedge clk_core);
      position = afe_count - current.framer.boundary;
      next_index = (current.framer.symbol_in_frame + 1) % current.framer.period;
    end while (!(next_index != 0 && position >= 466 && position < 474) && cycle < limit);
    if (cycle >= limit) begin
      fail("bench: no data symbol reached sample 470");
      return;
    end
    stop_run(current);
    start_timing(afe_count);
  endtask

  // Acquisition from an arbitrary phase before a sync symbol
  task automatic test_acquire();
    longint at;
    peak_read read;
    afe_gap_percent = seed % 2 == 0 ? 6 : 0;
    afe_random = new(32'(seed) + 32'd5);
    new_signal(2 + seed % 3, 1000, 700);
    power_up();
    standard_lane(7000);
    grant_delay_max = 20;
    at = afe_count + 600 + random.range(0, lane_period * SYMBOL_SAMPLES - 1);
    note($sformatf("superframe of %0d symbols, run at sample %0d", lane_period, at));
    start_timing(at);
    watch_acquisition(150, 200000);
    if (current.resolved) begin
      sync_t lock;
      bit on_sync;
      foreach (current.framer.syncs[i])
        if (current.framer.syncs[i].locked) begin
          lock = current.framer.syncs[i];
          break;
        end
      on_sync = 0;
      for (int q = 0; q < signal.symbols; q += lane_period) begin
        longint main;
        main = signal.core_start(q) + signal.delay + channel_main;
        if (main >= lock.symbol_start && main < lock.symbol_start + LAGS)
          on_sync = 1;
      end
      if (!on_sync)
        fail("bench: the lock is not on a sync symbol's main path");
    end
    away_from_search();
    read_peak("after the lock", read);
    read_past_lock();
    wait_windows(3 * (lane_period - 1) + 2);
    drain_tones();
    check_events(3'b000);
    note($sformatf("%0d PEAK reads judged, %0d values, %0d after the symbol after the lock", peak_judged,
                   peak_seen.num(), peak_past_lock));
    if (peak_seen.num() < 3)
      fail($sformatf("bench: PEAK took only %0d values during acquisition", peak_seen.num()));
    if (peak_past_lock == 0)
      fail("bench: no PEAK read after the search of the symbol after the lock");
  endtask

  // Search results with a full-scale main lag and sidelobes, then every lag at full scale
  task automatic test_search();
    int taps[$];
    int thresholds[$];
    int full;
    str_search search;
    new_signal(3, 1000, 700);
    set_channel('{100, 200, 900, 150}, 18, 2);
    power_up();
    configure(lane_seed, 7, 192, 200000, lane_period);
    load_taps(5000);
    status_timing_check = 1;
    start_quick();
    wait_resolved();
    wait_windows(2);

    note("full-scale main lag with 24 sidelobes");
    taps.delete();
    for (int i = 0; i < 25; i++)
      taps.push_back(i == 12 ? 900 : (random.range(0, 1) ? 1 : -1) * random.range(100, 200));
    set_channel(taps, symbol_offset() + LAGS / 2 - 12, 12);
    thresholds = '{192, 255, 128, 64, 0, 224};
    foreach (thresholds[i]) begin
      wait_windows(2);
      away_from_sync(200);
      write_search(7, thresholds[i]);
      note($sformatf("search threshold %0d", thresholds[i]));
    end
    wait_windows(2);

    note("every lag at full scale");
    taps.delete();
    for (int i = 0; i < LAGS; i++)
      taps.push_back((random.range(0, 1) ? 1 : -1) * 60);
    away_from_sync(200);
    write_search(2, 192);
    set_channel(taps, symbol_offset(), 0);
    for (int i = 0; i < 3; i++) begin
      wait_windows(2);
      away_from_sync(200);
      write_search(2, i == 0 ? 255 : i == 1 ? 100 : 192);
    end
    wait_windows(4);
    full = 0;
    search = new(LAGS, 2, 192);
    foreach (current.framer.syncs[i]) begin
      bit all;
      all = 1;
      search.run(stream, current.framer.syncs[i].symbol_start, current.framer.signs);
      for (int l = 0; l < LAGS; l++)
        if (search.energy[l] != 261121)
          all = 0;
      full += all;
    end
    if (full < 2)
      fail($sformatf("bench: only %0d sync symbols had every lag at full scale", full));
    else
      note($sformatf("%0d sync symbols with every lag at full scale", full));

    note("thresholds on the steps of P over spread channels");
    for (int channel = 0; channel < 3; channel++) begin
      int prefixes[int];
      taps.delete();
      taps.push_back(random.range(480, 640));
      for (int i = 1; i < LAGS; i++)
        taps.push_back((random.range(0, 1) ? 1 : -1) * random.range(20, 80));
      away_from_sync(200);
      set_channel(taps, symbol_offset(), 0);
      wait_windows(lane_period + 1);
      for (int i = 0; i < 2 * (LAGS - 8); i++) begin
        longint decision;
        int threshold;
        away_from_sync(200);
        decision = next_sync_decision();
        threshold = step_threshold(decision - (CORE_SAMPLES + LAGS - 1), i);
        write_search(9, threshold);

        // the lane takes the threshold when its correlation ends, some cycles after the AFE sample
        while (afe_count <= decision + 64)
          @(posedge clk_core);
        prefixes[current.framer.prefix] = 1;
      end
      begin
        string list;
        list = "";
        foreach (prefixes[p])
          list = {list, $sformatf(" %0d", p)};
        note($sformatf("P took%s from the thresholds on its steps", list));
      end
      if (prefixes.num() < 8)
        fail($sformatf("bench: the threshold steps gave only %0d values of P", prefixes.num()));
    end
    drain_tones();
    check_events(3'b000);
  endtask

  // A threshold on the step number i / 2 of P for the sync symbol at m0, or one below it for odd i
  function automatic int step_threshold(longint m0, int i);
    str_search search;
    int steps[$];
    int last;
    while (stream.size() < m0 + CORE_SAMPLES + LAGS)
      signal.next_symbol(stream);
    search = new(LAGS, current.framer.shift, 0);
    search.correlate(stream, m0, current.framer.signs);
    last = -1;
    for (int t = 0; t < 256; t++) begin
      search.threshold = t;
      search.select();
      if (last >= 0 && search.prefix != last)
        steps.push_back(t);
      last = search.prefix;
    end
    if (steps.size() == 0) begin
      fail("bench: the spread channel gives one P at every threshold");
      return 192;
    end
    return steps[(i / 2) % steps.size()] - i % 2;
  endfunction

  // A sync symbol right after a window read that waited 384 cycles
  task automatic test_late();
    int shifts[$];
    new_signal(4, 1000, 700);
    power_up();
    standard_lane(6000);
    late_grant_every = 3;
    late_grant_phase = 2;
    late_grant_cycles = 384;
    status_timing_check = 1;
    start_quick();
    wait_resolved();
    shifts = '{2, -3, 4, -1, 3};
    foreach (shifts[i]) begin
      wait_windows(3);
      set_channel('{160, 900, 260, -120}, signal.delay + shifts[i], 1);
    end
    wait_windows(6);
    drain_tones();
    check_events(3'b000);
    reg_expect(REG_EPOCH, store_epoch);
    foreach (decision_cycle_for[epoch])
      if (status_cycle_for.exists(epoch))
        note($sformatf("epoch %0d reported %0d cycles after its sync symbol was decided", epoch,
                       status_cycle_for[epoch] - decision_cycle_for[epoch]));
  endtask

  // Tap writes in every cycle from the end of the search to the end of realignment
  task automatic test_epoch();
    int shifts[$];
    new_signal(3, 1000, 700);
    power_up();
    standard_lane(6000);
    start_quick();
    wait_resolved();
    wait_windows(2);
    shifts = '{3, -4, 0, 5, -2};
    foreach (shifts[i]) begin
      longint decision;
      int sync_count;
      int old_epoch;
      int phase;
      int writes;
      int outcomes[5];
      bit decided;
      bit rotation;
      longint stop_cycle;
      set_channel('{160, 900, 260, -120}, signal.delay + shifts[i], 1);
      wait_windows(1);
      decision = next_sync_decision();
      sync_count = current.framer.syncs.size();
      while (afe_count < decision - 8)
        @(posedge clk_core);
      old_epoch = store_epoch;
      phase = 0;
      writes = 0;
      decided = 0;
      rotation = 0;
      stop_cycle = 0;
      foreach (outcomes[j])
        outcomes[j] = 0;
      note($sformatf("tap writes from the sync decision, channel delay changed by %0d",
                     shifts[i]));
      while (stop_cycle == 0 || cycle <= stop_cycle) begin
        int epoch;
        logic [7:0] error;
        int outcome;
        int outcome_phase;
        if (!decided && current.framer.syncs.size() > sync_count) begin
          decided = 1;
          rotation = current.framer.syncs[sync_count].delta != 0;
          if (!rotation)
            stop_cycle = cycle + 900;
        end
        if (rotation && stop_cycle == 0 && last_status.epoch == (old_epoch + 1) % 256)
          stop_cycle = cycle + 60;
        if (writes > 4000) begin
          fail("realignment did not end during the tap writes");
          break;
        end
        epoch = (old_epoch + writes % 2) % 256;
        tap_write(random.range(0, TONES - 1), random_taps(6000), epoch, error);
        writes++;
        if (error === ERR_NONE && epoch == old_epoch)
          outcome = 0;
        else if (error === ERR_STALE_EPOCH && epoch != old_epoch)
          outcome = 1;
        else if (error === ERR_ROTATING)
          outcome = 2;
        else if (error === ERR_STALE_EPOCH && epoch == old_epoch)
          outcome = 3;
        else if (error === ERR_NONE && epoch != old_epoch)
          outcome = 4;
        else begin
          fail($sformatf("tap write with epoch %0d at epoch %0d: error 0x%h", epoch, old_epoch,
                         error));
          continue;
        end
        outcomes[outcome]++;
        outcome_phase = outcome < 2 ? 0 : outcome == 2 ? 1 : 2;
        if (outcome_phase < phase)
          fail($sformatf("tap write outcome %0d after realignment reached phase %0d", outcome,
                         phase));
        else
          phase = outcome_phase;
      end
      note($sformatf("%0d writes: %0d landed before, %0d stale before, %0d during, %0d stale after, %0d landed after",
                     writes, outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4]));
      if (rotation && outcomes[2] == 0)
        fail("no tap write was rejected during realignment");
      if (rotation && outcomes[4] == 0)
        fail("no tap write of the new epoch landed after realignment");
      if (!rotation && outcomes[2] + outcomes[3] + outcomes[4] != 0)
        fail("tap writes were handled as in a realignment that the model does not expect");
    end
    wait_windows(4);
    drain_tones();
    away_from_sync(1200);
    check_all_taps();
    check_events(3'b000);
  endtask

  // win_ready stalls of the fourth lane's window at beats 0, 64 and 127. The lane keeps its timing
  // through each (Conventions); a lost run is restarted so that the stalls after it still run.
  task automatic test_stall();
    int lengths[$];
    int positions[$];
    new_signal(4, 1000, 700);
    power_up();
    standard_lane(6000);
    start_quick();
    wait_resolved();
    wait_windows(2);
    if (current.framer.window % 4 == 0) begin
      set_channel('{160, 900, 260, -120}, signal.delay + 1 + random.range(0, 1), 1);
      wait_windows(6);
      drain_tones();
    end
    note($sformatf("window start %0d", current.framer.window));
    if (current.framer.window % 4 == 0)
      fail("bench: window start is a multiple of 4");
    lengths = '{3, 5, 50, 200, 2000};
    positions = '{0, 64, 127};
    foreach (lengths[i]) begin
      foreach (positions[j]) begin
        int number;
        if (current_lost()) begin
          expect_loss(0);
          start_quick();
          wait_resolved();
          wait_windows(2);
          if (current.framer.window % 4 == 0)
            fail("bench: window start is a multiple of 4 after the restart");
        end
        number = current.windows_received + 1;
        grant_delay_for[number] = 384;
        stall_window = number;
        stall_beat = positions[j];
        stall_cycles = lengths[i];
        while (current.windows_received <= number && !current_lost())
          @(posedge clk_core);
        wait_windows(lengths[i] >= 2000 ? 5 : 2, 40000, 1);
        wait_cycles(100);
      end
    end
    drain_tones();
    note($sformatf("%0d of %0d windows overrun", windows_overrun, windows_checked));
    if (windows_overrun == 0)
      fail("no window was flagged overrun");
  endtask

  // Registers and taps again after rst_core_n, then a quick start
  task automatic restart_after_core_reset();
    expect_core_reset_state();
    configure(lane_seed, 10, 192, 40000, lane_period);
    load_taps(6000);
  endtask

  // rst_smp_n alone and rst_core_n alone with the FIFO pointer in each quarter
  task automatic test_fifo_reset();
    int quarters[$];
    new_signal(2, 1000, 700);
    power_up();
    standard_lane(6000);
    start_quick();
    wait_resolved();
    wait_windows(2);
    quarters = '{1, 6, 11, 12};
    for (int core = 0; core < 2; core++) begin
      foreach (quarters[i]) begin
        longint words;
        string name;
        wait_windows(1);
        away_from_sync(200);
        do begin
          @(posedge clk_smp);
          words = smp_taken / 4;
        end while (words % 16 != quarters[i]);
        #(random.range(1, 7) * 1.0);
        name = core ? "rst_core_n" : "rst_smp_n";
        note($sformatf("%s alone with %0d words written since the last reset", name, words));
        if (core) begin
          pulse_reset(1, 0);
          restart_after_core_reset();
        end else begin
          pulse_reset(0, 1);
          expect_loss(1);
        end
        start_quick();
        wait_resolved();
        wait_windows(2);
      end
    end
    drain_tones();
    run_after_long_disable();

    note("CTRL.run written 1 in every cycle of a sync symbol's search");
    configure(lane_seed, 10, 192, 40000, lane_period);
    load_taps(6000);
    start_quick();
    wait_resolved();
    wait_windows(1);
    sweep_run_writes(1);
    drain_tones();

    start_after_packed_samples();
  endtask

  task automatic stop_timing();
    away_from_sync(200);
    current.loss_expected = 1;
    stop_run(current);
    reg_write(REG_CTRL, 32'h0);
    if (current.stop_cycle < 0)
      current.stop_cycle = request_cycle + 1;
  endtask

  // Capture packs every four samples taken since its last reset into a word and keeps a part word
  // through a start, so a run started while the AFE pauses one to three samples past a word
  // boundary must take the first of those samples as its sample 0 (Sample and symbol numbers).
  task automatic start_after_packed_samples();
    longint base;
    note("rst_smp_n with the AFE paused, so that capture's words begin at a known sample");
    stop_timing();
    afe_hold_at = afe_count;
    wait_cycles(100);
    pulse_reset(0, 1);
    wait_cycles(100);
    base = afe_count;
    if (smp_taken != 0)
      fail($sformatf("bench: %0d samples counted after rst_smp_n with the AFE paused", smp_taken));

    for (int in_word = 1; in_word <= 3; in_word++) begin
      longint hold;
      longint first;
      if (in_word > 1)
        stop_timing();

      // pause the AFE with some samples of a word packed
      hold = quick_start(afe_count + 400);
      hold = base + (hold - base + 3) / 4 * 4 + in_word;
      first = hold - in_word;
      afe_hold_at = hold;
      while (afe_count < hold || afe_valid !== 1'b0)
        @(posedge clk_core);
      @(posedge clk_smp);
      if (smp_taken % 4 != in_word)
        fail($sformatf("bench: %0d samples taken since rst_smp_n at the pause, not %0d past a word",
                       smp_taken, in_word));

      // start well clear of the crossing, then resume
      wait_cycles(300);
      note($sformatf("CTRL.run written with %0d samples of a word packed, the first at stream sample %0d",
                     in_word, first));
      start_timing(afe_count);
      wait_cycles(300);
      afe_hold_at = -1;
      wait_resolved();
      if (!current.resolved)
        fail($sformatf("bench: the run started with %0d samples packed did not resolve", in_word));
      else if (current.origin != first)
        fail($sformatf("sample 0 is stream sample %0d, %0d from the run write; with %0d samples packed before the start it must be %0d, the first of them",
                       current.origin, current.origin - current.request_count, in_word, first));
      else
        note($sformatf("sample 0 is the first of the %0d samples packed before the start", in_word));
      wait_windows(2);
      drain_tones();
    end
  endtask

  // A disabled lane holds its FIFO write side cleared (Resets), so a run set
  // as soon as cfg_alive rises has no cause to lose timing (Loss of timing)
  task automatic run_after_long_disable();
    logic [31:0] events;
    away_from_sync(200);
    core_reset_model();
    @(posedge clk_core);
    #0.1;
    cfg_lane_en = 0;
    rst_core_n = 0;
    note("cfg_lane_en and rst_core_n low for 120 cycles with the AFE running");

    // Keep the lane off for more than eight FIFO words, then start it as the top does
    wait_cycles(120);
    #0.1;
    cfg_lane_en = 1;
    wait_cycles(4);
    #0.1;
    rst_core_n = 1;
    wait_alive();

    // Set run at once and give a stale overflow time to arrive
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(60);
    reg_read(REG_EVENTS, events);
    if (events[EVENT_LOSS] !== 1'b0)
      fail($sformatf("EVENTS is 0x%h after a run set at once on a lane enabled after 120 cycles off",
                     events));
    reg_expect(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    note("run stopped");
  endtask

  // Resets alone and together: from a random state, mid-traffic, across a FIFO word transfer
  task automatic test_resets();
    new_signal(2, 1000, 700);
    note("random start state");
    afe_enable = 1;
    cfg_lane_en = 1;
    repeat (300) begin
      @(posedge clk_core);
      win_ready <= 1'(random.next());
      eq_ready <= 1'(random.next());
      tone_valid <= 1'(random.next());
      tone_data <= random.next();
      win_grant <= 1'(random.next());
    end
    tone_valid <= 0;
    win_grant <= 0;
    @(posedge clk_smp);
    #(random.range(0, 7) * 1.0);
    note("both resets at minimum length");
    rst_core_n = 0;
    rst_smp_n = 0;
    #(RESET_NS);
    rst_core_n = 1;
    rst_smp_n = 1;
    enabled_edges = 0;
    win_hold = 0;
    eq_hold = 0;
    checks_on = 1;
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);

    note("rst_smp_n alone in a window burst");
    while (!(window_active && beats >= 60))
      @(posedge clk_core);
    pulse_reset(0, 1);
    expect_loss(1);
    wait_windows(1);
    start_quick();
    wait_resolved();
    wait_windows(2);

    note("rst_core_n alone with tones flowing");
    while (!(tone_next >= 100 && tone_valid === 1'b1))
      @(posedge clk_core);
    pulse_reset(1, 0);
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);

    note("cfg_lane_en low in a window burst");
    while (!(window_active && beats >= 60))
      @(posedge clk_core);
    lane_disable(16);
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        realtime last_edge;
        string name;
        away_from_sync(300);
        last_edge = word_edge_time;
        while (word_edge_time == last_edge)
          @(posedge clk_smp);
        #(offset * core_period + 0.9);
        name = kind == 0 ? "rst_smp_n" : kind == 1 ? "rst_core_n" : "both resets";
        note($sformatf("%s %0d clk_core cycles after a FIFO word was written", name, offset));
        pulse_reset(kind != 0, kind != 1);
        if (kind == 0)
          expect_loss(1);
        else
          restart_after_core_reset();
        start_quick();
        wait_resolved();
        wait_windows(1);
      end
    end
    drain_tones();

    note("CTRL.run written 0 in every cycle of a sync symbol's search");
    sweep_run_writes(0);
    drain_tones();
  endtask

  // Rotated taps that saturate, equalizer saturation and eq_ready back-pressure
  task automatic test_saturate();
    logic [7:0] error;
    new_signal(3, 1000, 700);
    power_up();
    standard_lane(6000);
    note("taps beyond the magnitude limit");
    for (int k = 0; k < TONES; k += 3) begin
      cplx_t w0;
      cplx_t w1;
      w0.re = k % 2 ? 32767 : -32768;
      w0.im = k % 4 < 2 ? 32767 : -32768;
      w1.re = k % 5 == 0 ? 32767 : -20000;
      w1.im = k % 7 == 0 ? -32768 : 25000;
      tap_write(k, pack_taps(w0, w1), store_epoch, error);
    end
    eq_ready_percent = 70;
    tone_gap_percent = 15;
    start_quick();
    wait_resolved();
    wait_windows(2);
    set_channel('{160, 900, 260, -120}, signal.delay + 3, 1);
    wait_windows(3);
    set_channel('{160, 900, 260, -120}, signal.delay - 7, 1);
    wait_windows(4);
    drain_tones();
    away_from_sync(1200);
    check_all_taps();
    note($sformatf("%0d tap parts limited in rotations, %0d saturated tones", clipped_taps,
                   eq_saturated));
    if (clipped_taps == 0)
      fail("bench: no rotated tap was limited");
    if (eq_saturated == 0)
      fail("bench: no equalized tone saturated");
    check_events(3'b000);
  endtask

  // ---------------------------------------------------------------------------
  // EVENTS.moved

  // The step cycle of a realignment lies step_before_event cycles before the status event of the
  // new epoch, as EPOCH reads around it have shown, and the bench takes that distance as fixed. The
  // distance from the load cycle of the sync symbol's search varies by a cycle with the sample
  // clock's phase, so accesses are only aimed with it and judged by the status event.
  int step_before_event[2] = '{0, 8000};
  int step_after_load = -1;
  int moved_shift = 3;
  bit aimed_seen[string];

  // A start change at the first sync symbol not yet generated: the load cycle of its search and its
  // new epoch, or -1 for both when the model moves no window start there
  task automatic next_realignment(output longint load, output int epoch);
    longint last;
    longint limit;
    sync_t sync;
    bit found;
    load = -1;
    epoch = -1;
    moved_shift = -moved_shift;
    set_channel('{160, 900, 260, -120}, signal.delay + moved_shift, 1);
    last = next_sync_decision();
    while (last - CORE_SAMPLES - LAGS + 1 - 64 < stream.size())
      last += longint'(current.framer.period) * SYMBOL_SAMPLES;
    limit = cycle + 20000;
    while ((afe_count <= last + 4 || load_cycle(current, last) < 0) && cycle < limit)
      @(posedge clk_core);
    found = 0;
    foreach (current.framer.syncs[i])
      if (current.framer.syncs[i].symbol_start == last - CORE_SAMPLES - LAGS + 1) begin
        sync = current.framer.syncs[i];
        found = 1;
      end
    if (!found || load_cycle(current, last) < 0) begin
      fail("bench: the sync symbol after a channel change was not decided");
      return;
    end
    if (sync.delta == 0) begin
      note($sformatf("channel delay changed by %0d moves no window start", moved_shift));
      return;
    end
    load = load_cycle(current, last);
    epoch = sync.epoch;
    if (load < cycle + 4)
      fail($sformatf("bench: the load cycle %0d of a start change is known only in cycle %0d", load, cycle));
  endtask

  task automatic wait_epoch_event(input int epoch, output longint at);
    longint limit;
    limit = cycle + 8000;
    while (!status_cycle_for.exists(epoch) && cycle < limit)
      @(posedge clk_core);
    at = status_cycle_for.exists(epoch) ? status_cycle_for[epoch] : -1;
    if (at < 0)
      fail($sformatf("no status event for epoch %0d", epoch));
  endtask

  function automatic bit step_known();
    return step_before_event[0] == step_before_event[1];
  endfunction

  // EPOCH reads back to back from a few cycles before the expected step until EPOCH steps
  task automatic probe_step(longint load, int epoch);
    longint first;
    longint requests[$];
    bit stepped[$];
    longint event_cycle;
    logic [7:0] error;
    logic [63:0] rdata;
    first = step_after_load < 0 ? load + 1 : load + step_after_load - 3;
    if (first < cycle + 3)
      first = cycle + 3;
    aim_request(first);
    do begin
      cfg_access(0, 0, REG_EPOCH, 0, 64'h0, error, rdata);
      requests.push_back(request_cycle);
      stepped.push_back(rdata[7:0] === 8'(epoch));
      if (error !== ERR_NONE || (rdata[7:0] !== 8'(epoch) && rdata[7:0] !== 8'(epoch - 1)))
        fail($sformatf("EPOCH reads %0d (error 0x%h) around the step to %0d", rdata[7:0], error, epoch));
    end while (!stepped[$] && cycle < first + 6000);
    wait_epoch_event(epoch, event_cycle);
    if (event_cycle < 0)
      return;
    foreach (requests[i])
      if (stepped[i]) begin
        if (event_cycle - requests[i] > step_before_event[0])
          step_before_event[0] = int'(event_cycle - requests[i]);
        if (step_after_load < 0 || requests[i] - load < step_after_load)
          step_after_load = int'(requests[i] - load);
      end else if (event_cycle - requests[i] - 1 < step_before_event[1]) begin
        step_before_event[1] = int'(event_cycle - requests[i] - 1);
      end
    note($sformatf("%0d EPOCH reads: the step to epoch %0d comes %0d to %0d cycles before its status event",
                   requests.size(), epoch, step_before_event[0], step_before_event[1]));
    if (step_before_event[0] > step_before_event[1])
      fail("bench: the step cycle moved against the status event between realignments");
  endtask

  // One access aimed near the step cycle, judged once the status event shows where that cycle was:
  // a read of EPOCH or EVENTS, or a write of 1 to EVENTS bit 3
  task automatic aimed_at_step(string access, int aim, longint load, int epoch);
    longint at;
    int offset;
    longint step;
    longint event_cycle;
    logic [7:0] error;
    logic [63:0] rdata;
    bit moved;
    string what;
    at = load + step_after_load + aim;
    aim_request(at);
    if (access == "clear") begin
      reg_write(REG_EVENTS, 32'h8);
    end else begin
      cfg_access(0, 0, access == "EPOCH" ? REG_EPOCH : REG_EVENTS, 0, 64'h0, error, rdata);
      if (error !== ERR_NONE)
        fail($sformatf("read of %s at the step: error 0x%h", access, error));
    end
    if (request_cycle != at)
      fail($sformatf("bench: cfg_req aimed at cycle %0d came in %0d", at, request_cycle));
    wait_epoch_event(epoch, event_cycle);
    if (event_cycle < 0)
      return;
    step = event_cycle - step_before_event[0];
    step_after_load = int'(step - load);
    offset = int'(at - step);
    what = $sformatf("with cfg_req %0d cycles after the step cycle", offset);
    if (access == "EPOCH") begin
      if (rdata[7:0] !== 8'(offset >= 0 ? epoch : epoch - 1))
        fail($sformatf("EPOCH reads %0d %s, expected %0d", rdata[7:0], what, offset >= 0 ? epoch : epoch - 1));
      else
        note($sformatf("EPOCH reads %0d %s", rdata[7:0], what));
    end else if (access == "EVENTS") begin
      if (rdata[EVENT_MOVED] !== (offset >= 0))
        fail($sformatf("EVENTS.moved reads %b %s", rdata[EVENT_MOVED], what));
      else
        note($sformatf("EVENTS.moved reads %b %s", rdata[EVENT_MOVED], what));
    end else begin
      // a clear that acts in the step cycle or before it is overtaken by the set
      moved = offset + 1 <= 0;
      regs.events[EVENT_MOVED] = moved;
      reg_read(REG_EVENTS, rdata[31:0]);
      if (rdata[EVENT_MOVED] !== moved)
        fail($sformatf("EVENTS.moved reads %b after a clear %s, expected %b", rdata[EVENT_MOVED], what, moved));
      else
        note($sformatf("EVENTS.moved reads %b after a clear %s", rdata[EVENT_MOVED], what));
    end
    aimed_seen[$sformatf("%s %0d", access, offset)] = 1;
  endtask

  // A start change whose status event is waited for; 1 if the window start moved
  task automatic realign(output bit moved);
    longint load;
    longint event_cycle;
    int epoch;
    next_realignment(load, epoch);
    moved = epoch >= 0;
    if (moved)
      wait_epoch_event(epoch, event_cycle);
  endtask

  task automatic realign_surely();
    bit moved;
    for (int attempt = 0; attempt < 6; attempt++) begin
      realign(moved);
      if (moved)
        return;
    end
    fail("bench: six channel changes moved no window start");
  endtask

  // EVENTS.moved around the EPOCH step, over a loss of timing and a new run, and after resets
  task automatic test_moved();
    logic [31:0] value;
    int probes;
    string accesses[6] = '{"EPOCH", "EPOCH", "EVENTS", "EVENTS", "clear", "clear"};
    int offsets[6] = '{-1, 0, -1, 0, -1, 0};
    note("EVENTS.moved: the step cycle from EPOCH reads");
    fft_latency_min = 40;
    fft_latency_max = 40;
    grant_delay_max = 0;
    drain_tones();
    reg_write(REG_EVENTS, 32'h8);
    check_events(3'b000);
    probes = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      longint load;
      int epoch;
      int next;
      next = -1;
      for (int i = 5; i >= 0; i--)
        if (!aimed_seen.exists($sformatf("%s %0d", accesses[i], offsets[i])))
          next = i;
      if (next < 0 || (!step_known() && probes == 10))
        break;
      reg_write(REG_EVENTS, 32'h8);
      next_realignment(load, epoch);
      if (epoch < 0)
        continue;
      if (!step_known()) begin
        probe_step(load, epoch);
        probes++;
      end else begin
        aimed_at_step(accesses[next], offsets[next], load, epoch);
      end
    end
    foreach (accesses[i])
      if (!aimed_seen.exists($sformatf("%s %0d", accesses[i], offsets[i])))
        fail($sformatf("bench: no %s access came %0d cycles after the step cycle", accesses[i], offsets[i]));

    note("EVENTS.moved kept over a loss of timing and a new CTRL.run");
    realign_surely();
    check_events(3'b000);
    away_from_sync(200);
    pulse_reset(0, 1);
    expect_loss(1);
    check_events(3'b000);
    start_quick();
    wait_resolved();
    wait_windows(1);
    check_events(3'b000);
    if (regs.events[EVENT_MOVED] !== 1'b1)
      fail("bench: the model's EVENTS.moved is not set after a realignment");

    note("EVENTS.moved: writes of 0 and of 1 to other bits leave it, a write of 1 to bit 3 clears it");
    reg_write(REG_EVENTS, 32'h0);
    check_events(3'b000);
    reg_write(REG_EVENTS, 32'h7);
    check_events(3'b000);
    reg_write(REG_EVENTS, 32'hFFFF_FFF7);
    check_events(3'b000);
    reg_write(REG_EVENTS, 32'h8);
    check_events(3'b000);
    if (regs.events[EVENT_MOVED] !== 1'b0)
      fail("bench: the model's EVENTS.moved is not cleared by a write of 1 to bit 3");

    note("EVENTS.moved cleared by rst_core_n and read as 0 in the first access after it");
    realign_surely();
    check_events(3'b000);
    away_from_sync(200);
    pulse_reset(1, 0);
    reg_read(REG_EVENTS, value, 1);
    if (value[EVENT_MOVED] !== 1'b0)
      fail($sformatf("EVENTS reads 0x%h in the first access after rst_core_n", value));
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);
    check_events(3'b000);
    realign_surely();
    check_events(3'b000);

    note("EVENTS.moved cleared by cfg_lane_en low and read as 0 in the first access after it");
    away_from_sync(200);
    lane_disable(16);
    reg_read(REG_EVENTS, value, 1);
    if (value[EVENT_MOVED] !== 1'b0)
      fail($sformatf("EVENTS reads 0x%h in the first access after cfg_lane_en low", value));
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);
    check_events(3'b000);

    note("EVENTS written in the cycle in which cfg_lane_en falls: the reset wins");
    for (int lead = 0; lead < 3; lead++) begin
      logic [31:0] written[3] = '{32'h1, 32'h0, 32'h4};
      int decided;

      // moved and weak set, loss clear
      realign_surely();
      away_from_search();
      write_lock(262143);
      decided = current.framer.syncs.size();
      while (current.framer.syncs.size() == decided)
        @(posedge clk_core);
      away_from_search();
      write_lock(40000);
      check_events(3'b100);
      regs.events[EVENT_WEAK] = 1;
      if (regs.events !== 4'b1100)
        fail($sformatf("bench: EVENTS is 0b%b in the model before cfg_lane_en falls", regs.events));

      // read a few cycles after cfg_alive rises, so that a write that outlived the reset shows
      // as a cfg_ack with no access outstanding
      away_from_sync(200);
      events_write_at_fall(lead, written[lead]);
      wait_alive();
      wait_cycles(4);
      reg_read(REG_EVENTS, value);
      if (value !== 32'h0)
        fail($sformatf("EVENTS reads 0x%h after cfg_lane_en fell in the cycle of a write of 0x%h with cfg_req %0d cycles before it",
                       value, written[lead], lead));
      restart_after_core_reset();
      start_quick();
      wait_resolved();
      wait_windows(1);
    end
    drain_tones();
  endtask

  // ---------------------------------------------------------------------------
  // FFT stalls, window backlogs, stops and chained rotations

  // One of two words, as a string, so that the shorter is not padded to the longer
  function automatic string either(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // The current run's window of that number as received, or null
  function automatic received_window received(int number);
    for (int i = received_log.size() - 1; i >= 0; i--)
      if (received_log[i].run_id == current.id && received_log[i].number == number)
        return received_log[i];
    return null;
  endfunction

  // Whether a received window came flagged overrun, 0 for none. The bench's checks call this in
  // place of a null test joined to a member access, since the simulator may evaluate both sides
  // of such a test.
  function automatic bit flagged(received_window window);
    if (window == null)
      return 0;
    return window.overrun;
  endfunction

  task automatic wait_received(int number, int limit = 20000);
    longint start;
    start = cycle;
    while (received(number) == null && !current_lost() && cycle - start < limit)
      @(posedge clk_core);
  endtask

  // The first window after the next one that belongs to the given data symbol of a superframe.
  // Window n of a run is that of data symbol n % (period - 1) + 1.
  function automatic int next_window_at(int position);
    int number;
    number = current.windows_received + 1;
    while (number % (lane_period - 1) != position - 1)
      number++;
    return number;
  endfunction

  // After an FFT stall: timing kept with EVENTS.overrun alone set, which is then cleared. A lost
  // run is restarted so that the cases after it still run.
  task automatic expect_kept(string what);
    logic [31:0] run;
    logic [31:0] word;
    logic [31:0] events;
    status_t shown;
    while (window_active)
      @(posedge clk_core);
    reg_read(REG_CTRL, run);
    reg_read(REG_STATUS, word);
    reg_read(REG_EVENTS, events);
    shown = unpack_status(word);
    if (run[0] !== 1'b1 || shown.state != STATE_LOCKED || events[2:0] !== 3'b010)
      fail($sformatf("%s: CTRL.run %0d, state %0d, EVENTS 0x%h; expected CTRL.run 1, locked, EVENTS.overrun alone",
                     what, run[0], shown.state, events));
    else
      note($sformatf("%s: timing kept, EVENTS.overrun set", what));
    reg_write(REG_EVENTS, 32'h7);
    regs.events[2:0] = 0;
    if (current_lost()) begin
      start_quick();
      wait_resolved();
      wait_windows(2);
    end
  endtask

  // Hold the grant of a window past its overrun budget. The held window is sent whole and
  // flagged, the window after it comes intact, and the later ones keep coming.
  task automatic hold_grant(int position, int cycles);
    int number;
    int overruns;
    string what;
    received_window held;
    received_window after;
    number = next_window_at(position);
    overruns = windows_overrun;
    grant_delay_for[number] = cycles;
    what = $sformatf("grant of window %0d (data symbol %0d of %0d) held %0d cycles", number, position,
                     lane_period - 1, cycles);
    note(what);
    wait_received(number + 1);
    grant_delay_for.delete(number);
    held = received(number);
    after = received(number + 1);
    if (!flagged(held))
      fail($sformatf("%s: the window was %0s", what, either(held == null, "not sent", "not flagged overrun")));
    if (after == null)
      fail($sformatf("%s: window %0d after it was not sent", what, number + 1));
    else if (after.overrun)
      fail($sformatf("%s: window %0d after it came flagged overrun", what, number + 1));
    if (windows_overrun - overruns != 1)
      fail($sformatf("%s: %0d windows flagged overrun, expected the held one alone", what,
                     windows_overrun - overruns));
    expect_kept(what);
    wait_windows(lane_period);
  endtask

  // win_ready low from the first beat of a window. Windows whose beats were overwritten meanwhile
  // come flagged, the model judges the rest, and the lane keeps its timing.
  task automatic stall_ready(int cycles);
    int number;
    string what;
    received_window held;
    number = next_window_at(1);
    stall_window = number;
    stall_beat = 0;
    stall_cycles = cycles;
    what = $sformatf("win_ready low %0d cycles from the first beat of window %0d", cycles, number);
    wait_received(number + 2, 40000);
    held = received(number);
    if (!flagged(held))
      fail($sformatf("%s: the window was %0s", what, either(held == null, "not sent", "not flagged overrun")));
    if (received(number + 2) == null)
      fail($sformatf("%s: window %0d was not sent", what, number + 2));
    expect_kept(what);
    wait_windows(lane_period);
  endtask

  // Grants held past the overrun budget on the window of each data symbol of a superframe, then
  // win_ready held low (interface specification, Conventions and Window overrun). Run stall
  // follows its win_ready stalls with these.
  task automatic test_grant_hold();
    grant_delay_for.delete();
    if (current_lost()) begin
      expect_loss(0);
      start_quick();
      wait_resolved();
    end
    wait_windows(3);
    for (int position = 1; position < lane_period; position++)
      hold_grant(position, 640);
    stall_ready(1150);
    drain_tones();
    check_events(3'b000);
    note($sformatf("%0d of %0d windows overrun", windows_overrun, windows_checked));
  endtask

  // Windows of the current run that are long complete, so that the lane owes them
  function automatic int windows_due();
    int due;
    due = 0;
    foreach (current.framer.windows[i])
      if (current.framer.windows[i].first + CORE_SAMPLES + 800 < afe_count)
        due++;
    return due;
  endfunction

  // No grant for 14 to 17 symbols, then a grant for each request with win_ready high in half the
  // cycles, so that the write buffer never fills. Every data symbol still gets its window, in
  // order, and a window whose beats were overwritten comes flagged (Framing, Window overrun).
  // Run late follows its late grants with this one.
  task automatic test_backlog();
    int symbols;
    int hold;
    int number;
    int due;
    int flagged;
    longint limit;
    late_grant_every = 0;
    grant_delay_for.delete();
    wait_windows(2);

    // hold the grant for 14 to 17 symbols, then for more data windows than a
    // count of 16 could hold, so that a full queue must push its oldest out
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        symbols = 14 + random.range(0, 3);
      else
        symbols = 16 * lane_period / (lane_period - 1) + 4 + random.range(0, 2);
      hold = int'(real'(symbols * SYMBOL_SAMPLES) * smp_period / core_period);
      number = current.windows_received + 1;
      grant_delay_for[number] = hold;
      note($sformatf("superframe of %0d symbols, grant of window %0d held %0d cycles (%0d symbols)", lane_period,
                     number, hold, symbols));
      limit = cycle + hold + 4000;
      while (current.windows_received <= number && cycle < limit && !current_lost())
        @(posedge clk_core);
      ready_drop_percent = 50;

      // until every window long complete has been sent
      limit = cycle + 15000;
      do begin
        @(posedge clk_core);
        due = windows_due();
      end while ((current.windows_received < due || window_active) && cycle < limit && !current_lost());
      flagged = 0;
      foreach (received_log[i])
        if (received_log[i].run_id == current.id && received_log[i].overrun)
          flagged++;
      if (current.windows_received < due)
        fail($sformatf("%0d windows sent for %0d data symbols, %0d windows flagged overrun, %0d cycles after a grant held for %0d symbols",
                       current.windows_received, due, flagged, hold, symbols));
      else
        note($sformatf("a window for each of %0d data symbols, %0d of them flagged overrun", due, flagged));
      if (flagged == 0)
        fail("no window was flagged overrun after the held grant");
      expect_kept("window backlog");
      wait_windows(2 * (lane_period - 1));
      ready_drop_percent = 0;
    end
    drain_tones();
    check_events(3'b000);
  endtask

  // The next window is held until it waits, then timing is stopped by a write of 0 to CTRL.run or
  // lost by rst_smp_n, with a grant aimed offset cycles after the write's cfg_req or the reset's
  // edge. The bench grants only on a request seen in the cycle before, as the arbiter does. A
  // grant that the lane takes gives its whole window, intact and not flagged overrun, because a
  // request means a complete window waits (Lane ports, Loss of timing).
  task automatic stop_with_request(bit loss, int offset);
    int number;
    int overruns;
    longint at;
    longint limit;
    string what;
    string outcome;
    longint granted_at;
    received_window sent;
    number = current.windows_received;
    grant_delay_for[number] = 1000000;
    limit = cycle + 6000;
    while (grant_countdown <= 0 && cycle < limit)
      @(posedge clk_core);
    if (cycle >= limit) begin
      fail("bench: no window request to hold");
      return;
    end
    wait_cycles(20);
    overruns = windows_overrun;
    if (loss) begin
      @(posedge clk_core);
      at = cycle;
      grant_aim = at + offset;
      pulse_reset(0, 1);
      what = $sformatf("rst_smp_n in cycle %0d, grant aimed %0d cycles later", at + 1, offset - 1);
    end else begin
      at = cycle + 8;
      aim_request(at);
      grant_aim = at + offset;
      current.loss_expected = 1;
      stop_run(current);
      reg_write(REG_CTRL, 32'h0);
      if (current.stop_cycle < 0)
        current.stop_cycle = request_cycle + 1;
      what = $sformatf("CTRL.run written 0 with a grant aimed %0d cycles after cfg_req", offset);
    end
    wait_cycles(600);
    grant_delay_for.delete(number);
    grant_aim = -1;
    if (!window_active)
      grant_countdown = -1;
    sent = received(number);
    if (window_active)
      fail($sformatf("%s: window %0d not completed 600 cycles after its grant", what, number));
    granted_at = -1;
    if (sent != null)
      granted_at = sent.grant_cycle + 1;
    outcome = "no grant";
    if (granted_at >= 0)
      outcome = $sformatf("window %0d granted in cycle %0d, %0s", number, granted_at,
                          either(flagged(sent), "flagged overrun", "whole and not flagged"));
    note($sformatf("%s: %s", what, outcome));
    if (flagged(sent))
      fail($sformatf("%s: the grant in cycle %0d answered a request seen in the cycle before and got window %0d flagged overrun, which no overwrite explains",
                     what, granted_at, number));
    if (windows_overrun != overruns + flagged(sent))
      fail($sformatf("%s: %0d windows flagged overrun", what, windows_overrun - overruns));
    limit = cycle + 400;
    while (!current.loss_seen && cycle < limit)
      @(posedge clk_core);
    check_events(loss ? 3'b001 : 3'b000);
    reg_expect(REG_CTRL, 0);
    reg_write(REG_EVENTS, 32'h7);
    regs.events[2:0] = 0;
    start_quick();
    wait_resolved();
    wait_windows(1);
  endtask

  // A stop or a loss of timing while a window waits, with a grant in each cycle around it. Run
  // fifo_reset follows its resets and restarts with these.
  task automatic test_stop_grant();
    wait_windows(1);

    // Each task is called from one place only, because the simulator expands every call of a
    // task that waits, which makes the bench slow to build.
    for (int attempt = 0; attempt < 11; attempt++)
      stop_with_request(attempt >= 5, attempt < 5 ? attempt + 1 : attempt - 3);
    drain_tones();
    check_events(3'b000);
  endtask

  task automatic expect_epoch(int epoch, string what);
    logic [31:0] value;
    reg_read(REG_EPOCH, value);
    if (value[7:0] !== 8'(epoch))
      fail($sformatf("%s: EPOCH reads %0d, expected %0d", what, value[7:0], epoch));
  endtask

  // Read every tap and report those that differ from the model in one line
  task automatic expect_taps(string what);
    int differ;
    int first;
    logic [63:0] first_value;
    logic [63:0] model_value;
    differ = 0;
    for (int k = 0; k < TONES; k++) begin
      logic [7:0] error;
      logic [63:0] rdata;
      tap_version model;
      bit wrong;
      cfg_access(0, 1, k, 0, 64'h0, error, rdata);
      model = tap_now(k);
      wrong = 1;
      if (model != null && error === ERR_NONE)
        wrong = rdata !== pack_taps(model.w0, model.w1);
      if (wrong) begin
        if (differ == 0) begin
          first = k;
          first_value = rdata;
          model_value = 64'h0;
          if (model != null)
            model_value = pack_taps(model.w0, model.w1);
        end
        differ++;
      end
    end
    if (differ > 0)
      fail($sformatf("%s: %0d of %0d taps differ from the model's taps of epoch %0d, tap %0d reads %h, model %h",
                     what, differ, TONES, store_epoch, first, first_value, model_value));
    else
      note($sformatf("%s: every tap as in the model at epoch %0d", what, store_epoch));
  endtask

  // A channel whose taps span exactly the eight lags of the shortest window. The search then finds
  // one start whatever the data around the sync symbol, and a move of the path moves w by as much.
  // The delay leaves room for the moves towards earlier lags, since the signal has no negative delay.
  task automatic span_channel();
    set_channel('{300, 900, 0, 0, 0, 0, 0, 250}, signal.delay + 48, 4);
  endtask

  function automatic bit tones_left(int run_id);
    foreach (tone_queue[i])
      if (tone_queue[i].run_id == run_id)
        return 1;
    foreach (sent_tones[i])
      if (sent_tones[i].run_id == run_id)
        return 1;
    foreach (eq_pending[i])
      if (eq_pending[i].tone.run_id == run_id)
        return 1;
    return 0;
  endfunction

  // A start change at the next sync symbol: the channel's path moved by 5 to 8 samples, towards the
  // middle of the lag window. Gives the sync symbol and the start of the data symbol after it, at
  // whose sample 448 the lane applies the change.
  task automatic decide_change(output sync_t sync, output longint data_start);
    int shift;
    longint first;
    longint limit;
    shift = random.range(5, 8);
    if (current.framer.window > LAGS / 2)
      shift = -shift;
    set_channel(signal.tap_values, signal.delay + shift, channel_main);
    first = sync_to_come();
    limit = cycle + 20000;
    while (sync_index(first) < 0 && cycle < limit)
      @(posedge clk_core);
    if (sync_index(first) < 0) begin
      fail("bench: the sync symbol after a channel change was not decided");
      sync = '{default: 0};
    end else begin
      sync = current.framer.syncs[sync_index(first)];
    end
    data_start = first + SYMBOL_SAMPLES;
  endtask

  // Timing stopped by a write of 0 to CTRL.run, or lost by rst_smp_n, after the lane applied a
  // start change at sample 448 of a data symbol and before the rotation ran. With the window of
  // that symbol not yet sent, the change is dropped with the run: EPOCH, taps and status word stay
  // as they were, also through taps written and timing restarted before the tones in flight
  // return. With that window sent, the rotation runs once the tones before it have been
  // equalized, and the status word reports the new epoch with the change's P, s and w.
  task automatic stop_in_change(bit loss, bit window_sent, bit early_restart);
    int index;
    longint data_start;
    longint limit;
    logic [31:0] word;
    string what;
    sync_t sync;
    status_t old_tuple;
    status_t expected;
    status_t shown;
    limit = cycle + 20000;
    while (rotation_pending() && cycle < limit)
      @(posedge clk_core);
    away_from_sync(300);
    reg_write(REG_EVENTS, 32'h8);
    reg_read(REG_STATUS, word);
    old_tuple = unpack_status(word);
    if (!tuple_equal(old_tuple, current.framer.status()))
      fail($sformatf("bench: STATUS reads %h, the model's start is P %0d, s %0d, w %0d, epoch %0d", word,
                     current.framer.prefix, current.framer.start, current.framer.window, current.framer.epoch));
    for (int attempt = 0; attempt < 4; attempt++) begin
      decide_change(sync, data_start);
      if (sync.delta != 0)
        break;
      note("the channel change moved no window start");
    end
    if (sync.delta == 0) begin
      fail("bench: four channel changes moved no window start");
      return;
    end
    what = $sformatf("%s after the lane applied w %0d (D = %0d) at sample 448 of the data symbol at %0d, %0s",
                     either(loss, "rst_smp_n", "CTRL.run written 0"), sync.window, sync.delta, data_start,
                     either(window_sent, "once its window was sent", "before its window was complete"));

    // the stop or loss, before or after the window that uses the new start
    if (window_sent) begin
      index = -1;
      limit = cycle + 8000;
      while (index < 0 && cycle < limit) begin
        foreach (current.framer.windows[i])
          if (current.framer.windows[i].symbol_start == data_start)
            index = i;
        @(posedge clk_core);
      end
      while ((current.windows_received <= index || window_active) && cycle < limit)
        @(posedge clk_core);
      if (index < 0 || cycle >= limit) begin
        fail($sformatf("bench: the window of the data symbol at %0d was not sent", data_start));
        return;
      end
    end else begin
      while (afe_count < data_start + (448 + sync.window + CORE_SAMPLES - 1) / 2)
        @(posedge clk_core);
    end
    if (loss) begin
      pulse_reset(0, 1);
    end else begin
      current.loss_expected = 1;
      stop_run(current);
      reg_write(REG_CTRL, 32'h0);
      if (current.stop_cycle < 0)
        current.stop_cycle = request_cycle + 1;
    end
    note(what);
    limit = cycle + 400;
    while (!current.loss_seen && cycle < limit)
      @(posedge clk_core);
    if (!window_sent)
      foreach (received_log[i])
        if (received_log[i].run_id == current.id && received_log[i].number < current.framer.windows.size())
          if (current.framer.windows[received_log[i].number].symbol_start == data_start)
            fail($sformatf("bench: %s, yet its window was sent", what));

    // the model drops a change that no sent window uses
    if (!window_sent) begin
      while (afe_count <= current.stop_limit)
        @(posedge clk_core);
      rotation_delta.delete(sync.epoch);
      decision_cycle_for.delete(sync.epoch);
      current.framer.epoch = old_tuple.epoch;
      current.framer.prefix = old_tuple.prefix;
      current.framer.start = old_tuple.start;
      current.framer.window = old_tuple.window;
    end
    expected = window_sent ? sync_tuple(sync) : old_tuple;

    // Checks with timing stopped once the tones in flight have been equalized, then after a
    // restart. An early restart, before those tones return, comes after 16 tap writes and has
    // the checks once. Each check is called from one place only, as in test_stop_grant.
    for (int round = 0; round < 2; round++) begin
      string when;
      if (round == 0 && early_restart) begin
        timing_run stopped;
        bit returned;
        stopped = current;
        for (int i = 0; i < 16; i++) begin
          logic [7:0] error;
          tap_write(16 * i + random.range(0, 15), random_taps(6000), store_epoch, error);
          if (error !== ERR_NONE)
            fail($sformatf("%s: tap write with timing stopped: error 0x%h", what, error));
        end
        reg_write(REG_EVENTS, 32'h1);
        regs.events[EVENT_LOSS] = 0;
        start_timing(quick_start(afe_count + 100));
        returned = 1;
        foreach (tone_queue[i])
          if (tone_queue[i].run_id == stopped.id && tone_queue[i].ready_cycle > cycle)
            returned = 0;
        if (returned)
          fail("bench: the stopped run's tones returned before timing was restarted");
        else
          note("16 taps written and timing restarted before the tones in flight return");
        limit = cycle + 30000;
        while ((tones_left(stopped.id) || !current.resolved) && cycle < limit)
          @(posedge clk_core);
        wait_windows(1);
        when = {what, ", then taps written and CTRL.run set"};
      end else if (round == 0) begin
        drain_tones();
        wait_cycles(600);
        when = what;
      end else begin
        if (early_restart)
          break;
        reg_write(REG_EVENTS, 32'h7);
        regs.events[2:0] = 0;
        start_quick();
        wait_resolved();
        wait_windows(1);
        when = {what, ", then CTRL.run set"};
      end

      // status word, EPOCH, EVENTS and taps
      expected.state = round == 0 && !early_restart ? STATE_IDLE : STATE_LOCKED;
      reg_read(REG_STATUS, word);
      shown = unpack_status(word);
      if (shown.state != expected.state || shown.epoch != expected.epoch
          || (expected.state == STATE_IDLE && !tuple_equal(shown, expected)))
        fail($sformatf("%s: STATUS reads %h (state %0d, P %0d, s %0d, w %0d, epoch %0d), expected state %0d with epoch %0d%s",
                       when, word, shown.state, shown.prefix, shown.start, shown.window, shown.epoch, expected.state,
                       expected.epoch, expected.state == STATE_IDLE
                       ? $sformatf(", P %0d, s %0d, w %0d", expected.prefix, expected.start, expected.window) : ""));
      else
        note($sformatf("%s: STATUS reads %h", when, word));
      if (expected.state == STATE_IDLE && !tuple_equal(last_status, shown))
        fail($sformatf("%s: the last status event showed P %0d, s %0d, w %0d, epoch %0d, the status word %h",
                       when, last_status.prefix, last_status.start, last_status.window, last_status.epoch, word));
      expect_epoch(expected.epoch, when);
      if (window_sent)
        regs.events[EVENT_MOVED] = 1;
      check_events(round == 0 && loss && !early_restart ? 3'b001 : 3'b000);
      expect_taps(when);
    end
  endtask

  // A core reset and a new lock, so that each case starts at epoch 0 whatever the one before left
  task automatic fresh_lane();
    away_from_sync(300);
    pulse_reset(1, 0);
    restart_after_core_reset();
    start_quick();
    wait_resolved();
    wait_windows(2);
  endtask

  // The channel whose taps span eight lags, and a lock on it from a core reset. The reset and the
  // taps take far longer than the stream runs ahead, so the lane locks on the new channel.
  task automatic lock_on_span_channel();
    span_channel();
    fresh_lane();
  endtask

  // Start changes met by a stop or a loss of timing before their rotation (Realignment and the
  // start epoch). The FFT returns each window's tones 2,500 cycles after it, so the rotation of a
  // change waits long after the change is applied. Run resets follows its resets with these.
  task automatic test_stop_change();
    bit [2:0] kinds[5] = '{3'b000, 3'b010, 3'b001, 3'b100, 3'b110};
    lock_on_span_channel();
    fft_latency_min = 2500;
    fft_latency_max = 2500;

    // stop or loss, window sent, early restart; one call of each task, as in test_stop_grant
    foreach (kinds[i]) begin
      if (i > 0)
        fresh_lane();
      stop_in_change(kinds[i][2], kinds[i][1], kinds[i][0]);
    end
    fft_latency_min = 140;
    fft_latency_max = 260;
    drain_tones();
    expect_taps("end of the run");
  endtask

  // A start change at every sync symbol, with each window's tones returned a superframe and 424
  // cycles after it. Each rotation then starts about 260 cycles before the lane applies the next
  // change and ends about 260 cycles after it. After each rotation the status word reports its
  // epoch and the P, s and w it aligned the taps to. Run epoch follows its realignments with this.
  task automatic test_chained_rotation();
    int shifts[$];
    int first;
    int status_from;
    int changes;
    int overlaps;
    lock_on_span_channel();
    status_timing_check = 1;
    record_samples = 1;
    drain_tones();
    fft_latency_min = int'(real'(lane_period * SYMBOL_SAMPLES) * smp_period / core_period) + 424;
    fft_latency_max = fft_latency_min;
    note($sformatf("tones returned %0d cycles after their window", fft_latency_min));
    first = current.framer.syncs.size();
    status_from = status_log.size();

    // one channel change for each sync symbol still to come
    shifts = '{-2, 3, -4, 2, -3, 2, -2};
    foreach (shifts[i]) begin
      longint main;
      main = first_sync_to_come();
      set_channel(signal.tap_values, signal.delay + shifts[i], channel_main);
      while (stream.size() <= main + shifts[i] + CORE_SAMPLES + 8)
        @(posedge clk_core);
    end
    wait_windows(4);
    fft_latency_min = 140;
    fft_latency_max = 260;
    drain_tones();
    away_from_sync(300);

    // each start change's report, and whether the next change came while its rotation ran
    changes = 0;
    overlaps = 0;
    for (int i = first; i < current.framer.syncs.size(); i++) begin
      sync_t sync;
      status_t tuple;
      int found;
      sync = current.framer.syncs[i];
      if (sync.delta == 0)
        continue;
      changes++;
      tuple = sync_tuple(sync);
      found = -1;
      for (int j = status_from; j < status_log.size() && found < 0; j++)
        if (status_log[j].epoch == sync.epoch)
          found = j;
      if (found < 0)
        fail($sformatf("no status event reported epoch %0d, whose rotation aligned the taps to P %0d, s %0d, w %0d (D = %0d)",
                       sync.epoch, tuple.prefix, tuple.start, tuple.window, sync.delta));
      else if (!tuple_equal(status_log[found], tuple) || status_log[found].state != STATE_LOCKED)
        fail($sformatf("the first status event of epoch %0d shows state %0d, P %0d, s %0d, w %0d; its rotation aligned the taps to P %0d, s %0d, w %0d",
                       sync.epoch, status_log[found].state, status_log[found].prefix, status_log[found].start,
                       status_log[found].window, tuple.prefix, tuple.start, tuple.window));
      else
        note($sformatf("epoch %0d reported with P %0d, s %0d, w %0d", sync.epoch, tuple.prefix, tuple.start,
                       tuple.window));

      // The rotation holds tone_ready low from the last tone with the old start to its end. The
      // next change is applied as sample 448 of its data symbol reaches the lane.
      for (int n = i + 1; n < current.framer.syncs.size(); n++)
        if (current.framer.syncs[n].delta != 0) begin
          longint sample;
          longint applied;
          longint ended;
          int previous;
          sample = current.framer.syncs[n].symbol_start + SYMBOL_SAMPLES + 448;
          previous = (sync.epoch + 255) % 256;
          if (n != i + 1 || !sample_cycle.exists(sample) || !last_tone_cycle_for.exists(previous))
            break;
          applied = sample_cycle[sample];
          ended = -1;
          foreach (tone_ready_rises[r])
            if (ended < 0 && tone_ready_rises[r] > last_tone_cycle_for[previous])
              ended = tone_ready_rises[r];
          if (applied > last_tone_cycle_for[previous] + 20 && ended > applied + 40)
            overlaps++;
          break;
        end
    end
    note($sformatf("%0d start changes, %0d of them applied while the rotation before them ran", changes, overlaps));
    if (changes < 5 || overlaps < 3)
      fail($sformatf("bench: %0d start changes, %0d applied while the rotation before them ran", changes, overlaps));
    expect_epoch(store_epoch, "after the chained rotations");
    expect_taps("after the chained rotations");
    check_events(3'b000);
    record_samples = 0;
    sample_cycle.delete();
  endtask

  // ---------------------------------------------------------------------------
  // End of a run

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    if (checks_on) begin
      wait_cycles(20);
      if (windows_pending.size() > 0)
        fail($sformatf("%0d windows were never judged against the model", windows_pending.size()));
      if (eq_pending.size() > 0)
        fail($sformatf("%0d equalized tones were never judged against the model", eq_pending.size()));
      if (peak_reads.size() > 0)
        fail($sformatf("%0d PEAK reads were never judged against the model", peak_reads.size()));
      if (current_resolved() && !current_lost()) begin
        int missing;
        missing = 0;
        foreach (current.framer.windows[i])
          if (current.framer.windows[i].first + CORE_SAMPLES + 3000 < afe_count
              && i >= current.windows_received && !current.stopped)
            missing++;
        if (missing > 0)
          fail($sformatf("%0d windows of data symbols were never sent", missing));
      end
      if (status_timing_check)
        foreach (first_eq_cycle_for[epoch])
          if (rotation_delta.exists(epoch)
              && (!status_cycle_for.exists(epoch) || status_cycle_for[epoch] > first_eq_cycle_for[epoch] + LATENCY_LIMIT))
            fail($sformatf("status of epoch %0d came after the tones that used it", epoch));
    end
    if (latency_samples > 0 && eq_ready_percent >= 100)
      $display("FIGURE tone_latency_cycles %0d", latency_worst);
    note($sformatf("gated clocks: %0d entry and %0d correlator watches, %0d and %0d rises; latest correlator rise while locked at sample %0d of a superframe, %0d in that of the lock; correlator clock judged after %0d stops past a search and %0d within a correlation, %0d stops too near to judge",
                   str_lane_clock_watch::count(str_lane_clock_watch::ENTRY),
                   str_lane_clock_watch::count(str_lane_clock_watch::CORRELATOR), entry_rises, corr_rises, corr_latest,
                   corr_latest_lock, stops_quiet, stops_running, stops_unjudged));
    if (str_lane_clock_watch::kind_of_watch.size() == 0 && !$test$plusargs("clock_watch"))
      note("no clock watch bound: the gated clocks go unchecked in this build");
    else begin
      if (str_lane_clock_watch::count(str_lane_clock_watch::ENTRY) == 0 || str_lane_clock_watch::unnamed != 0)
        fail($sformatf("bench: %0d entry clock watches, %0d watches of no known gate",
                       str_lane_clock_watch::count(str_lane_clock_watch::ENTRY), str_lane_clock_watch::unnamed));
      if (str_lane_clock_watch::count(str_lane_clock_watch::CORRELATOR) == 0)
        note("no correlator clock watch: the gate cells are flattened here, so the correlator gate goes unchecked");
    end
    note($sformatf("%0d windows checked (%0d overrun), %0d equalized tones checked, %0d status events, %0d rotations",
                   windows_checked, windows_overrun, eq_checked, event_count, rotations_applied));
    if (peak_judged + peak_dropped > 0)
      note($sformatf("%0d PEAK reads judged (%0d with one value allowed), %0d left unjudged", peak_judged,
                     peak_single, peak_dropped));
    if (load_delay_checks > 0)
      note($sformatf("%0d locks loaded %0d cycles after the FIFO took the word of their last lag sample",
                     load_delay_checks, load_delay));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL: %0d misses", errors);
    $error("%0d misses", errors);
    $finish;
  endtask

  // Watchdog in simulated time
  initial begin
    longint limit_us;
    limit_us = 4000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(32'(seed) * 32'h9E37_79B9 + 32'd1);
    afe_random = new(32'(seed) + 3);
    stream = new;
    regs = new;
    known_tuple = '{default: 0};
    taps_reset();
    #0.1;
    $display("test %s, seed %0d, clk_core %.3f ns, clk_smp %.3f ns", test_name, seed, core_period,
             smp_period);
    case (test_name)
      "model": test_model();
      "regs": begin
        test_regs();
        test_peak();
      end
      "lock": test_lock();
      "acquire": test_acquire();
      "search": test_search();
      "late": begin
        test_late();
        test_merge();
        test_backlog();
      end
      "epoch": begin
        test_epoch();
        test_moved();
        test_chained_rotation();
      end
      "stall": begin
        test_stall();
        test_grant_hold();
      end
      "fifo_reset": begin
        test_fifo_reset();
        test_stop_grant();
      end
      "resets": begin
        test_resets();
        test_stop_change();
      end
      "saturate": test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
