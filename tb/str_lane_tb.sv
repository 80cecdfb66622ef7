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
    longint request_count;
    longint ack_count;
    longint origin;
    longint stop_limit;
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
  bit allow_buffer_loss = 0;
  int buffer_losses = 0;
  int windows_checked = 0;
  int windows_overrun = 0;
  int loss_grace = 0;
  // The lane may finish a beat or a tone in the cycles before cfg_lane_en takes effect
  longint quiet_until = 0;

  // tones and equalized tones
  int fft_latency_min = 140;
  int fft_latency_max = 260;
  int tone_gap_percent = 0;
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

  // realignment timing
  longint status_cycle_for[int];
  longint first_eq_cycle_for[int];
  longint decision_cycle_for[int];
  bit status_timing_check = 0;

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
    if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1)
      smp_taken = 0;
    else if (afe_valid === 1'b1) begin
      smp_taken++;
      if (smp_taken % 4 == 0)
        word_edge_time = $realtime;
    end
    if (afe_enable && signal != null
        && (afe_gap_percent == 0 || afe_random.range(0, 99) >= afe_gap_percent)) begin
      while (stream.size() <= afe_count)
        signal.next_symbol(stream);
      afe_data <= 12'(stream.at(afe_count));
      afe_valid <= 1;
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
    last_status = status;
    note($sformatf("status: state %0d, P %0d, s %0d, w %0d, epoch %0d", status.state,
                   status.prefix, status.start, status.window, status.epoch));
    if (!status_cycle_for.exists(status.epoch))
      status_cycle_for[status.epoch] = cycle;
    if (current != null) begin
      if (status.state == STATE_ACQUIRING)
        current.seen_acquiring = 1;
      if (status.state == STATE_LOCKED && !current.resolved && !current.failed
          && current.candidates.size() == 0)
        resolve(current, status);
      else if (status.state == STATE_LOCKED && current.resolved)
        check_tuple(current, status);
      if (status.state == STATE_IDLE && current.seen_acquiring && !current.loss_seen) begin
        if (!current.loss_expected && allow_buffer_loss && cycle - buffer_high_cycle < 64) begin
          buffer_losses++;
          note($sformatf("loss of timing with the write buffer estimated at %0d words %0d cycles before",
                         buffer_high_value, cycle - buffer_high_cycle));
        end else if (!current.loss_expected) begin
          fail($sformatf("the lane stopped timing with no cause (write buffer estimate at most %0d words)",
                         buffer_peak));
        end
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
    if (tone_queue.size() > 0 && cycle >= tone_queue[0].ready_cycle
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

  // Take one origin as the lane's sample 0 and check the lock against it
  function automatic void accept_origin(timing_run run, str_framer found, longint origin,
                                        status_t status);
    run.framer = found;
    run.origin = origin;
    run.resolved = 1;
    run.syncs_seen = 0;
    note($sformatf("lock explained: sample 0 at %0d samples from the run write, %0d symbols correlated, %0d boundary moves, lock symbol at %0d, peak %0d",
                   origin - run.request_count, found.correlated, found.moves,
                   found.syncs[$].symbol_start, found.syncs[$].peak));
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
      if (sync.delta != 0) begin
        rotation_delta[sync.epoch] = sync.delta;
        decision_cycle_for[sync.epoch] = cycle;
      end
      if (sync.weak_peak)
        note($sformatf("model: weak sync at %0d, peak %0d", sync.symbol_start, sync.peak));
    end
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
    end
    if (window.overrun && !may_any)
      fail($sformatf("window %0d flagged overrun though no beat could have been overwritten",
                     window.number));
    return 1;
  endfunction

  // An equalized tone against the model: 1 once it has been judged
  function automatic bit check_eq(eq_output out);
    timing_run run;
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

  // Set CTRL.run when the AFE reaches the given sample
  task automatic start_timing(longint at_count);
    timing_run run;
    if (afe_count > at_count)
      fail($sformatf("bench: run planned at sample %0d, now %0d", at_count, afe_count));
    wait (afe_count >= at_count);
    @(posedge clk_core);
    while (cfg_outstanding != 0)
      @(posedge clk_core);
    run = new;
    run.id = runs.size();
    run.seed = int'(regs.seed);
    run.shift = int'(regs.shift);
    run.threshold = int'(regs.threshold);
    run.lock = int'(regs.lock);
    run.period = int'(regs.period);
    if (runs.size() > 0 && runs[$].resolved && !core_reset_since_run)
      known_tuple = runs[$].framer.status();
    run.start_tuple = known_tuple;
    core_reset_since_run = 0;
    run.request_count = afe_count;
    runs.push_back(run);
    current = run;
    reg_write(REG_CTRL, 32'h1);
    run.ack_count = afe_count;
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
    if (current != null)
      stop_run(current);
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
    first_eq_cycle_for.delete();
    decision_cycle_for.delete();
    win_hold = 0;
    eq_hold = 0;
    quiet_until = cycle + 4;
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
    regs.events = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Gated clocks

  bit enable_before = 0;
  longint entry_rises = 0;
  longint corr_rises = 0;
  int corr_latest = -1;
  int corr_latest_lock = -1;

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

  task automatic check_events(logic [2:0] expected);
    reg_expect(REG_EVENTS, {29'h0, expected});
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
    for (int n = 3000; n < 4000; n++)
      x.push(n % 2000);
    while (framer.step(x)) begin
    end
    if (framer.windows.size() < 1 || framer.windows[0].first != 1676
        || framer.windows[0].symbol_start != 1664)
      fail("first window after the lock is not at sample 1676");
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
    if (response.size() != 2 || response[0] !== 32'h9E00_0000 || response[1] !== 32'h5354_0100)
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
    for (int addr = 8; addr < 256; addr += 31) begin
      cfg_access(0, 0, addr, 0, 64'h0, error, rdata);
      if (error !== ERR_ACCESS)
        fail($sformatf("read of address 0x%h: error 0x%h", addr, error));
      cfg_access(1, 0, addr, 0, 64'h1, error, rdata);
      if (error !== ERR_ACCESS)
        fail($sformatf("write of address 0x%h: error 0x%h", addr, error));
    end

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
    regs.events = 0;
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
    afe_gap_percent = seed % 2 == 0 ? 6 : 0;
    afe_random = new(32'(seed) + 32'd5);
    new_signal(2 + seed % 3, 1000, 700);
    power_up();
    standard_lane(7000);
    grant_delay_max = 20;
    at = afe_count + 600 + random.range(0, lane_period * SYMBOL_SAMPLES - 1);
    note($sformatf("superframe of %0d symbols, run at sample %0d", lane_period, at));
    start_timing(at);
    wait_resolved(200000);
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
    wait_windows(3 * (lane_period - 1) + 2);
    drain_tones();
    check_events(3'b000);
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

  // win_ready stalls of the fourth lane's window at beats 0, 64 and 127
  task automatic test_stall();
    int lengths[$];
    int positions[$];
    new_signal(4, 1000, 700);
    power_up();
    standard_lane(6000);
    allow_buffer_loss = 1;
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
    note($sformatf("%0d of %0d windows overrun, %0d losses of timing with a full write buffer",
                   windows_overrun, windows_checked, buffer_losses));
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
    note($sformatf("gated clocks: %0d entry and %0d correlator watches, %0d and %0d rises; latest correlator rise while locked at sample %0d of a superframe, %0d in that of the lock",
                   str_lane_clock_watch::count(str_lane_clock_watch::ENTRY),
                   str_lane_clock_watch::count(str_lane_clock_watch::CORRELATOR), entry_rises, corr_rises, corr_latest,
                   corr_latest_lock));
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
      "regs": test_regs();
      "lock": test_lock();
      "acquire": test_acquire();
      "search": test_search();
      "late": test_late();
      "epoch": test_epoch();
      "stall": test_stall();
      "fifo_reset": test_fifo_reset();
      "resets": test_resets();
      "saturate": test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
