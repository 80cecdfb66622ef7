// Top-level testbench

// Rises of the reorder bank clocks, from the watches that
// tb/clock_watch/str_top_watch.sv binds into the bank macros, and LANE_STATE
// as the packet decoder holds it. The sign-off bench keeps to the ports and is
// built without them; make clock-watch builds it with them and runs it with
// +clock_watch, which then requires all eight bank watches and the register
// watch.

package str_top_bank_watch;
  int watches = 0;
  int unnamed = 0;
  int rise_lane[$];
  realtime rise_time[$];

  function automatic int lane_of(string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "reorder" && path.getc(i + 7) inside {["0":"3"]})
        return path.getc(i + 7) - "0";
    return -1;
  endfunction

  function automatic void rise(int lane, realtime at);
    rise_lane.push_back(lane);
    rise_time.push_back(at);
  endfunction

  // LANE_STATE, kept only when it changes
  int state_watches = 0;
  logic [7:0] state_value[$];
  bit state_reset[$];
  realtime state_time[$];
  logic [7:0] state_last = '0;

  function automatic void lane_state(logic [7:0] value, bit in_reset, realtime at);
    if (value == state_last)
      return;
    state_last = value;
    state_value.push_back(value);
    state_reset.push_back(in_reset);
    state_time.push_back(at);
  endfunction
endpackage

module str_top_tb;
  import str_model_pkg::*;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 44;
  localparam real SMP_PERIOD_NS = 8.0;
  localparam real DRIVE_NS = 1.0;
  localparam int TONE_SCALE = 16;
  localparam int FFT_LATENCY = 40;
  localparam int AMPLITUDE = 700;
  localparam int DATA_RANGE = 700;
  localparam int SEARCH_WORD = 32'h0000_C00A;
  localparam int LOCK_WORD = 20000;
  localparam int RESPONSE_TIMEOUT = 4000;

  // Bounds of the interface specification (Top registers, Configuration packets, Clocks)
  localparam int STOP_BOUND = 4;
  localparam int TAKE_BOUND = 3;
  localparam int BANK_LEAD = 6;
  localparam int BANK_TAIL = 5;
  localparam int BANK_WATCHES = 8;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 7.5;
  int lags = 24;
  real smp_phase_ns = 0.0;
  real reset_min_ns = 128.0;
  int period = 8;
  longint watchdog_cycles = 200000;
  str_random rng;

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_core_n;
  logic rst_smp_n;
  bit clocks_on = 1'b0;
  bit judging = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [11:0] afe_data[LANES];
  logic afe_valid[LANES];

  logic [47:0] fft_smp_data;
  logic fft_smp_valid;
  logic fft_smp_ready = 1'b0;
  logic [63:0] fft_tone_data = '0;
  logic fft_tone_valid = 1'b0;
  logic fft_tone_ready;
  logic [63:0] dmp_data;
  logic dmp_valid;
  logic dmp_ready = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_valid;
  logic pkt_out_ready = 1'b0;

  str_top dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .afe0_data     (afe_data[0]),
    .afe0_valid    (afe_valid[0]),
    .afe1_data     (afe_data[1]),
    .afe1_valid    (afe_valid[1]),
    .afe2_data     (afe_data[2]),
    .afe2_valid    (afe_valid[2]),
    .afe3_data     (afe_data[3]),
    .afe3_valid    (afe_valid[3]),
    .fft_smp_data  (fft_smp_data),
    .fft_smp_valid (fft_smp_valid),
    .fft_smp_ready (fft_smp_ready),
    .fft_tone_data (fft_tone_data),
    .fft_tone_valid(fft_tone_valid),
    .fft_tone_ready(fft_tone_ready),
    .dmp_data      (dmp_data),
    .dmp_valid     (dmp_valid),
    .dmp_ready     (dmp_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready)
  );

  // ---------------------------------------------------------------------------
  // Bench records

  class host_request;
    int id;
    logic [3:0] op;
    int lane;
    bit top;
    int addr;
    int epoch;
    bit done;
    bit lost;
    logic [31:0] payload;
    longint taken_cycle;
    longint end_cycle;
    logic [31:0] header;
    logic [31:0] data[$];
  endclass

  class expected_window;
    int lane;
    int key;
    longint first;
    int epoch;
    logic [63:0] beats[WINDOW_BEATS];
    int next_pair;
    bit bad;
    bit optional;
    longint sent_cycle;
  endclass

  class tone_window;
    int lane;
    logic [63:0] beats[WINDOW_BEATS];
    longint ready_cycle;
    int next_beat;
    bit started;
    expected_window expect_out;
  endclass

  // ---------------------------------------------------------------------------
  // Progress and errors

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Outputs are judged once a core reset has met a clock edge
  always @(posedge clk_core)
    if (!rst_core_n)
      judging <= 1'b1;

  // ---------------------------------------------------------------------------
  // Per-lane state

  str_stream stream[LANES];
  str_stream ahead[LANES];
  int ahead_used[LANES];
  str_signal signal[LANES];
  str_framer framer[LANES];
  longint emitted[LANES];
  realtime emit_time[LANES][$];
  realtime burst_end_time[LANES];
  longint signal_start[LANES];
  bit afe_on[LANES];
  int session[LANES];

  int channel_taps[LANES][$];
  int channel_delay[LANES];
  int change_symbol[LANES];
  int change_delay[LANES];

  int seed_of[LANES];
  logic [3:0] lanes_enabled = 4'h0;
  int search_word[LANES];
  bit lane_open[LANES];
  bit lane_live[LANES];
  bit model_frozen[LANES];
  bit session_confirmed[LANES];
  bit drop_incoming[LANES];
  realtime close_time[LANES];
  int next_window[LANES];
  int syncs_seen[LANES];
  int windows_taken[LANES];
  int dropped_expected[LANES];
  int overruns_seen[LANES];

  str_tap_store tap_versions[LANES][$];
  int epoch_now[LANES];
  longint sync_starts[LANES][$];
  int sync_epochs[LANES][$];
  logic [31:0] status_log[LANES][$];

  // what a session began with, so that a lane found off the model can be followed from its real lock
  int start_versions[LANES];
  int start_expected[LANES];
  int model_expected[LANES];
  int start_logged[LANES];
  int start_epoch[LANES];
  status_t start_status[LANES];

  logic [31:0] status_expect[LANES][$];
  logic [31:0] status_mask[LANES][$];
  longint status_due[LANES][$];
  int status_next[LANES];
  logic [31:0] status_unchecked[LANES][$];
  status_t status_now[LANES];
  int locked_seen[LANES];
  int statuses_seen[LANES];

  expected_window dmp_expect[LANES][$];
  int windows_sent[LANES];
  int windows_ok[LANES];
  bit window_ok_by_key[LANES][int];
  bit window_dropped_by_key[LANES][int];
  int beats_seen[LANES];

  // Stop of a disabled lane: its last beat or tone, and the end of the LANE_EN write that cleared it
  longint last_activity[LANES];
  longint stop_from[LANES];
  bit stop_measured[LANES];
  int stop_delay_worst = -1;

  // Edges of the lane's last beat taken at dmp_ and of its last tone beat taken at fft_tone_
  longint last_dmp_edge[LANES];
  longint last_tone_edge[LANES];

  function automatic void lane_clear(int lane);
    framer[lane] = null;
    lane_open[lane] = 0;
    lane_live[lane] = 0;
    model_frozen[lane] = 0;
    session_confirmed[lane] = 0;
    drop_incoming[lane] = 0;
    next_window[lane] = 0;
    syncs_seen[lane] = 0;
    windows_taken[lane] = 0;
    status_now[lane] = '{default: 0};
    epoch_now[lane] = 0;
    sync_starts[lane].delete();
    sync_epochs[lane].delete();
    tap_versions[lane].delete();
    status_expect[lane].delete();
    status_mask[lane].delete();
    status_due[lane].delete();
    status_unchecked[lane].delete();
    status_next[lane] = 0;
    locked_seen[lane] = 0;
    dmp_expect[lane].delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Sample streams

  // Generate one symbol of the lane's signal ahead of the AFE
  function automatic void generate_symbol(int lane);
    if (signal[lane].symbols == change_symbol[lane]) begin
      signal[lane].set_channel(channel_taps[lane], change_delay[lane]);
      note($sformatf("lane %0d: channel delay %0d -> %0d from symbol %0d", lane,
                     channel_delay[lane], change_delay[lane], change_symbol[lane]));
    end
    signal[lane].next_symbol(ahead[lane]);
  endfunction

  function automatic void new_signal(int lane);
    ahead[lane] = new();
    ahead_used[lane] = 0;
    signal_start[lane] = emitted[lane];
    signal[lane] = new(seed_of[lane], period, AMPLITUDE, DATA_RANGE, seed * 977 + lane * 131 + emitted[lane]);
    signal[lane].set_channel(channel_taps[lane], channel_delay[lane]);
  endfunction

  initial begin : afe_driver
    for (int lane = 0; lane < LANES; lane++) begin
      afe_data[lane] = '0;
      afe_valid[lane] = 1'b0;
    end
    wait (clocks_on);
    forever begin
      @(posedge clk_smp);
      #(DRIVE_NS);
      for (int lane = 0; lane < LANES; lane++) begin
        // stop the AFE at the end of a directed burst, which has no signal to follow it
        if (afe_on[lane] && signal[lane] == null && ahead_used[lane] >= ahead[lane].size())
          afe_on[lane] = 0;
        if (!afe_on[lane]) begin
          afe_valid[lane] = 1'b0;
          afe_data[lane] = 12'(rng.next());
        end else begin
          // the model sees a sample once it is driven, as the lane does
          if (ahead_used[lane] >= ahead[lane].size())
            generate_symbol(lane);
          afe_data[lane] = 12'(ahead[lane].at(ahead_used[lane]));
          afe_valid[lane] = 1'b1;
          ahead_used[lane]++;
          stream[lane].push(int'($signed(afe_data[lane])));
          emit_time[lane].push_back($realtime);
          emitted[lane]++;
          absorb(lane);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expected statuses, windows and taps from the model

  function automatic void expect_status(int lane, logic [31:0] word, logic [31:0] mask, longint due);
    status_expect[lane].push_back(word);
    status_mask[lane].push_back(mask);
    status_due[lane].push_back(due);
    recheck_statuses(lane);
  endfunction

  function automatic bit match_status(int lane, logic [31:0] word);
    for (int i = status_next[lane]; i < status_expect[lane].size(); i++)
      if (((word ^ status_expect[lane][i]) & status_mask[lane][i]) == 0) begin
        status_next[lane] = i + 1;
        return 1;
      end
    return 0;
  endfunction

  // Statuses of a lane whose timing is not known yet wait here
  bit status_replay = 0;

  function automatic void recheck_statuses(int lane);
    logic [31:0] waiting[$];
    waiting = status_unchecked[lane];
    status_unchecked[lane].delete();
    status_replay = 1;
    foreach (waiting[i])
      status_arrived(lane, waiting[i]);
    status_replay = 0;
  endfunction

  function automatic void status_arrived(int lane, logic [31:0] word);
    status_t value;
    value = unpack_status(word);
    if (!status_replay) begin
      status_log[lane].push_back(word);
      note($sformatf("lane %0d: status packet, state %0d P %0d s %0d w %0d epoch %0d (sample %0d)", lane,
                     value.state, value.prefix, value.start, value.window, value.epoch, emitted[lane]));
    end
    if (match_status(lane, word)) begin
      if (value.state == STATE_LOCKED)
        locked_seen[lane]++;
      return;
    end
    // judged at the end, because the model may still learn where the lane locked
    status_unchecked[lane].push_back(word);
  endfunction

  function automatic str_tap_store taps_for(int lane, int epoch);
    for (int i = tap_versions[lane].size() - 1; i >= 0; i--)
      if (tap_versions[lane][i].epoch == epoch)
        return tap_versions[lane][i];
    return null;
  endfunction

  // A lock sets P, s and w as they are, a later change of w rotates the taps
  function automatic void handle_sync(int lane, sync_t record);
    status_t value;
    logic [31:0] word;
    longint due;
    int delta;
    bit lock;
    if (!record.locked)
      return;
    lock = record.state_before == STATE_ACQUIRING;
    delta = lock ? 0 : record.window - status_now[lane].window;
    due = record.symbol_start + CORE_SAMPLES + lags;
    if (delta != 0) begin
      str_tap_store rotated;
      rotated = new();
      if (tap_versions[lane].size() > 0)
        rotated.copy_from(tap_versions[lane][$]);
      else
        fail($sformatf("lane %0d: a rotation with no taps written", lane));
      rotated.realign(delta);
      epoch_now[lane] = (epoch_now[lane] + 1) % 256;
      if (rotated.epoch != epoch_now[lane])
        fail($sformatf("lane %0d: tap epoch %0d against start epoch %0d", lane, rotated.epoch, epoch_now[lane]));
      tap_versions[lane].push_back(rotated);
    end
    sync_starts[lane].push_back(record.symbol_start);
    sync_epochs[lane].push_back(epoch_now[lane]);
    value.epoch = epoch_now[lane];
    value.state = STATE_LOCKED;
    value.prefix = record.prefix;
    value.window = record.window;
    value.start = record.start;
    word = pack_status(value);
    if (lock) begin
      expect_status(lane, word, '1, due);
      note($sformatf("lane %0d: model locks at sample %0d, P %0d s %0d w %0d epoch %0d peak %0d",
                     lane, record.symbol_start, record.prefix, record.start, record.window,
                     epoch_now[lane], record.peak));
    end else if (word != pack_status(status_now[lane])) begin
      expect_status(lane, word, '1, due);
      note($sformatf("lane %0d: model sync at sample %0d gives P %0d s %0d w %0d epoch %0d (delta %0d)",
                     lane, record.symbol_start, record.prefix, record.start, record.window,
                     epoch_now[lane], delta));
    end
    if (record.peak < LOCK_WORD)
      fail($sformatf("lane %0d: the test signal gave a weak sync at %0d", lane, record.symbol_start));
    status_now[lane] = value;
  endfunction

  // Start epoch of the taps for a data symbol: that of the sync before it
  function automatic int epoch_of(int lane, longint symbol_start);
    for (int i = sync_starts[lane].size() - 1; i >= 0; i--)
      if (sync_starts[lane][i] < symbol_start)
        return sync_epochs[lane][i];
    fail($sformatf("lane %0d: no sync before the symbol at sample %0d", lane, symbol_start));
    return epoch_now[lane];
  endfunction

  function automatic void absorb(int lane);
    if (framer[lane] == null || model_frozen[lane])
      return;
    while (framer[lane].step(stream[lane]))
      ;
    while (syncs_seen[lane] < framer[lane].syncs.size()) begin
      handle_sync(lane, framer[lane].syncs[syncs_seen[lane]]);
      syncs_seen[lane]++;
    end
  endfunction

  function automatic str_framer new_framer(int lane, longint origin);
    str_framer model;
    model = new(lags);
    model.configure(seed_of[lane], search_word[lane] & 15, (search_word[lane] >> 8) & 255, LOCK_WORD, period);
    model.epoch = epoch_now[lane];
    model.window = status_now[lane].window;
    model.prefix = status_now[lane].prefix;
    model.start = status_now[lane].start;
    model.run(origin);
    return model;
  endfunction

  // CTRL.run acknowledged with the AFE quiet: sample 0 is the next one driven
  function automatic void begin_session(int lane);
    session[lane]++;
    session_confirmed[lane] = 0;
    start_versions[lane] = tap_versions[lane].size();
    start_expected[lane] = status_expect[lane].size();
    start_logged[lane] = status_log[lane].size();
    start_epoch[lane] = epoch_now[lane];
    start_status[lane] = status_now[lane];
    locked_seen[lane] = 0;
    sync_starts[lane].delete();
    sync_epochs[lane].delete();
  endfunction

  // Forget what the model said of this session, and follow the lane from the lock that fits first
  function automatic void restart_model(int lane, longint first);
    logic [31:0] received[$];
    while (tap_versions[lane].size() > start_versions[lane])
      void'(tap_versions[lane].pop_back());
    while (status_expect[lane].size() > model_expected[lane]) begin
      void'(status_expect[lane].pop_back());
      void'(status_mask[lane].pop_back());
      void'(status_due[lane].pop_back());
    end
    if (status_next[lane] > start_expected[lane])
      status_next[lane] = start_expected[lane];
    for (int i = start_logged[lane]; i < status_log[lane].size(); i++)
      received.push_back(status_log[lane][i]);
    status_unchecked[lane] = received;
    epoch_now[lane] = start_epoch[lane];
    status_now[lane] = start_status[lane];
    sync_starts[lane].delete();
    sync_epochs[lane].delete();
    syncs_seen[lane] = 0;
    next_window[lane] = 0;
    framer[lane] = null;
    lane_live[lane] = 1;
    model_frozen[lane] = 0;
  endfunction

  function automatic void start_clean(int lane);
    new_signal(lane);
    model_expected[lane] = status_expect[lane].size();
    framer[lane] = new_framer(lane, emitted[lane]);
    syncs_seen[lane] = 0;
    next_window[lane] = 0;
    lane_open[lane] = 1;
    lane_live[lane] = 0;
    model_frozen[lane] = 0;
    drop_incoming[lane] = 0;
    afe_on[lane] = 1;
    note($sformatf("lane %0d: timing starts at sample %0d", lane, emitted[lane]));
  endfunction

  // CTRL.run acknowledged with the AFE running: sample 0 is found from the first window
  function automatic void start_live(int lane, longint low, longint high);
    model_expected[lane] = status_expect[lane].size();
    framer[lane] = null;
    syncs_seen[lane] = 0;
    next_window[lane] = 0;
    lane_open[lane] = 1;
    lane_live[lane] = 1;
    model_frozen[lane] = 0;
    drop_incoming[lane] = 0;
    note($sformatf("lane %0d: timing restarts near sample %0d to %0d", lane, low, high));
  endfunction

  // First window of a restarted lane: the lock that puts it at first with the reported w
  function automatic bit infer_live(int lane, longint first);
    str_framer found;
    int count;
    int reported;
    reported = -1;
    for (int i = start_logged[lane]; i < status_log[lane].size() && reported < 0; i++)
      if (unpack_status(status_log[lane][i]).state == STATE_LOCKED)
        reported = unpack_status(status_log[lane][i]).window;
    if (reported < 0) begin
      fail($sformatf("lane %0d: first window at sample %0d came before any locked status", lane, first));
      return 0;
    end
    count = 0;
    begin
      str_framer trial;
      longint anchor;
      anchor = first - SYMBOL_SAMPLES - reported;
      trial = new_framer(lane, anchor);
      void'(trial.step(stream[lane]));
      if (trial.state == STATE_LOCKED)
        void'(trial.step(stream[lane]));
      if (trial.windows.size() > 0 && trial.windows[0].first == first) begin
        found = trial;
        count++;
      end
    end
    if (count != 1) begin
      fail($sformatf("lane %0d: no lock with the reported w %0d puts the first window at sample %0d", lane,
                     reported, first));
      return 0;
    end
    framer[lane] = found;
    note($sformatf("lane %0d: restarted timing locked at sample %0d", lane, found.syncs[0].symbol_start));
    absorb(lane);
    recheck_statuses(lane);
    return 1;
  endfunction

  // Demapper beats of one window, from its samples and the taps of its epoch
  function automatic expected_window expect_window(int lane, int index, longint first, int epoch,
                                                   output cplx_t tones[TONES]);
    expected_window item;
    str_tap_store taps;
    item = new();
    item.lane = lane;
    item.key = session[lane] * 65536 + index;
    item.first = first;
    item.epoch = epoch;
    item.next_pair = 0;
    item.bad = 0;
    for (int k = 0; k < TONES; k++) begin
      tones[k].re = stream[lane].at(first + 2 * k) * TONE_SCALE;
      tones[k].im = stream[lane].at(first + 2 * k + 1) * TONE_SCALE;
    end
    taps = taps_for(lane, epoch);
    if (taps == null) begin
      fail($sformatf("lane %0d: no taps known for epoch %0d", lane, epoch));
      taps = new();
    end
    for (int p = 0; p < WINDOW_BEATS; p++) begin
      dmp_beat_t beat;
      cplx_t zero;
      cplx_t even;
      cplx_t odd;
      bit clip_even;
      bit clip_odd;
      zero = '{0, 0};
      even = taps.tone(2 * p, tones[2 * p], p == 0 ? zero : tones[2 * p - 1], clip_even);
      odd = taps.tone(2 * p + 1, tones[2 * p + 1], tones[2 * p], clip_odd);
      beat.tone_even = pack_cplx13(even);
      beat.tone_odd = pack_cplx13(odd);
      beat.epoch_bit = epoch[0];
      beat.saturated = clip_even | clip_odd;
      beat.first_pair = p == 0;
      beat.pair = p;
      beat.lane = lane;
      item.beats[p] = pack_dmp_beat(beat);
    end
    return item;
  endfunction

  // ---------------------------------------------------------------------------
  // FFT stand-in: sample windows in, tone windows out

  int fft_drop_per_mille = 0;
  int tone_gap_per_mille = 0;
  int smp_beat = 0;
  int burst_lane = -1;
  longint burst_first = 0;
  realtime burst_seen = 0;
  bit burst_checked = 0;
  int burst_overwritten = 0;
  bit overrun_allowed = 0;
  // samples short of the ring's turn within which a window may come out either way
  int overrun_margin = 200;
  bit last_dropped = 0;
  // cycles for which fft_smp_ready stays low, whatever is on the bus
  int ready_low_left = 0;
  int hold_lane = -1;
  int hold_beat = -1;
  bit hold_active = 0;
  bit hold_release = 0;
  int windows_total = 0;
  int smp_beats_total = 0;

  tone_window tone_queue[$];
  bit tone_pause = 0;
  int tone_pause_lane = -1;
  int tone_pause_beat = -1;
  bit tone_paused = 0;
  bit tone_presenting = 0;

  // Whether a sample of a window is that of a later turn of the ring, which a long stall let overwrite it
  function automatic bit later_turn(int lane, longint index, logic [11:0] sample);
    for (longint later = index + 1024; later < emitted[lane]; later += 1024)
      if (sample == 12'(stream[lane].at(later)))
        return 1;
    return 0;
  endfunction

  // A beat as sent from the ring, where a long stall may have let later turns overwrite samples
  function automatic bit beat_fits(int lane, longint first, logic [47:0] beat);
    logic [47:0] wanted;
    wanted = stream[lane].beat(first);
    if (beat == wanted)
      return 1;
    if (!overrun_allowed)
      return 0;
    for (int i = 0; i < 4; i++)
      if (beat[12*i +: 12] != wanted[12*i +: 12] && !later_turn(lane, first + i, beat[12*i +: 12]))
        return 0;
    return 1;
  endfunction

  // Lane and stream index of a window from its first beat
  function automatic void identify(logic [47:0] beat);
    int count;
    count = 0;
    burst_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      longint guess;
      if (framer[lane] != null && next_window[lane] < framer[lane].windows.size()) begin
        guess = framer[lane].windows[next_window[lane]].first;
        if (beat_fits(lane, guess, beat)) begin
          burst_lane = lane;
          burst_first = guess;
          return;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint low;
      low = emitted[lane] - 2200;
      for (longint first = emitted[lane] - 4; first >= low && first >= 0; first--)
        if (stream[lane].beat(first) == beat) begin
          count++;
          burst_lane = lane;
          burst_first = first;
          break;
        end
    end
    if (count != 1) begin
      fail($sformatf("window with first beat %012h matches %0d lanes' recent samples", beat, count));
      burst_lane = -1;
    end
  endfunction

  // Time from which a lane asks for the FFT with a window: its last sample, or the end of its burst before
  function automatic realtime request_time(int lane, longint first);
    realtime ready;
    ready = emit_time[lane][first + CORE_SAMPLES - 1];
    return ready > burst_end_time[lane] ? ready : burst_end_time[lane];
  endfunction

  // Oldest request first: no other lane's complete window may have waited clearly longer
  function automatic void check_order(int lane, longint first);
    realtime mine;
    if (first + CORE_SAMPLES > emit_time[lane].size())
      return;
    mine = request_time(lane, first);
    for (int other = 0; other < LANES; other++) begin
      longint waiting;
      realtime since;
      if (other == lane || framer[other] == null || !lane_open[other] || model_frozen[other]
          || !session_confirmed[other] || next_window[other] >= framer[other].windows.size())
        continue;
      waiting = framer[other].windows[next_window[other]].first;
      if (waiting + CORE_SAMPLES > emit_time[other].size())
        continue;
      since = request_time(other, waiting);
      if (since + 10.0 * core_period_ns < mine)
        fail($sformatf("lane %0d granted for its window of %0.1f ns while lane %0d's of %0.1f ns waited",
                       lane, mine, other, since));
    end
  endfunction

  // A whole window has reached the FFT
  function automatic void window_done();
    int lane;
    int index;
    int epoch;
    cplx_t tones[TONES];
    tone_window item;
    expected_window outcome;
    lane = burst_lane;
    windows_total++;
    if (lane < 0)
      return;
    burst_end_time[lane] = $realtime;
    if (!lane_open[lane] && burst_seen > close_time[lane]) begin
      fail($sformatf("lane %0d: window at sample %0d sent after its lane stopped", lane, burst_first));
    end
    index = -1;
    epoch = 0;
    if (framer[lane] == null && lane_live[lane]) begin
      if (!infer_live(lane, burst_first))
        return;
    end
    if (framer[lane] == null) begin
      fail($sformatf("lane %0d: window at sample %0d with no timing", lane, burst_first));
      return;
    end
    absorb(lane);
    if (next_window[lane] >= framer[lane].windows.size()) begin
      fail($sformatf("lane %0d: window at sample %0d ahead of the model", lane, burst_first));
      return;
    end
    if (next_window[lane] == 0 && framer[lane].windows[0].first != burst_first) begin
      fail($sformatf("lane %0d: first window after lock at sample %0d, the model locks at %0d and sends it at %0d",
                     lane, burst_first, framer[lane].windows[0].symbol_start - SYMBOL_SAMPLES, framer[lane].windows[0].first));
      restart_model(lane, burst_first);
      if (!infer_live(lane, burst_first))
        return;
    end
    if (framer[lane].windows[next_window[lane]].first != burst_first) begin
      int skipped;
      skipped = -1;
      for (int i = next_window[lane]; i < framer[lane].windows.size(); i++)
        if (framer[lane].windows[i].first == burst_first)
          skipped = i;
      fail($sformatf("lane %0d: window at sample %0d, expected window %0d at %0d", lane, burst_first,
                     next_window[lane], framer[lane].windows[next_window[lane]].first));
      if (skipped < 0)
        return;
      next_window[lane] = skipped;
    end
    index = framer[lane].windows[next_window[lane]].index;
    epoch = epoch_of(lane, framer[lane].windows[next_window[lane]].symbol_start);
    session_confirmed[lane] = 1;
    next_window[lane]++;
    windows_sent[lane]++;
    outcome = expect_window(lane, index, burst_first, epoch, tones);
    outcome.sent_cycle = cycle;
    item = new();
    item.lane = lane;
    item.ready_cycle = cycle + FFT_LATENCY;
    item.next_beat = 0;
    item.started = 0;
    for (int j = 0; j < WINDOW_BEATS; j++)
      item.beats[j] = fft_tone_beat(tones, j);
    if (drop_incoming[lane]) begin
      item.expect_out = null;
      dropped_expected[lane]++;
      window_dropped_by_key[lane][outcome.key] = 1;
      note($sformatf("lane %0d: window at sample %0d completes after the disable, its tones are dropped",
                     lane, burst_first));
    end else if (burst_overwritten > 0) begin
      item.expect_out = null;
      dropped_expected[lane]++;
      overruns_seen[lane]++;
      window_dropped_by_key[lane][outcome.key] = 1;
      note($sformatf("lane %0d: window at sample %0d came with %0d overwritten samples, its tones are dropped",
                     lane, burst_first, burst_overwritten));
    end else begin
      // near the ring's turn the lane may flag the window either way
      outcome.optional = overrun_allowed && emitted[lane] >= burst_first + 1024 - overrun_margin;
      if (outcome.optional)
        note($sformatf("lane %0d: window at sample %0d was sent close to overrun, dropped or delivered",
                       lane, burst_first));
      item.expect_out = outcome;
      dmp_expect[lane].push_back(outcome);
    end
    tone_queue.push_back(item);
  endfunction

  // A window sent close to its overrun that never came out counts as dropped
  function automatic void drop_optional(int lane, expected_window gone);
    dropped_expected[lane]++;
    window_dropped_by_key[lane][gone.key] = 1;
    note($sformatf("lane %0d: window at sample %0d was dropped as overrun", lane, gone.first));
  endfunction

  // Tones of the lane that have not started back are to be dropped from now on
  function automatic void drop_unstarted(int lane);
    foreach (tone_queue[i])
      if (tone_queue[i].lane == lane && !tone_queue[i].started && tone_queue[i].expect_out != null) begin
        expected_window gone;
        gone = tone_queue[i].expect_out;
        tone_queue[i].expect_out = null;
        dropped_expected[lane]++;
        for (int k = 0; k < dmp_expect[lane].size(); k++)
          if (dmp_expect[lane][k] == gone) begin
            dmp_expect[lane].delete(k);
            break;
          end
      end
    drop_incoming[lane] = 1;
  endfunction

  function automatic void fft_reset();
    smp_beat = 0;
    burst_lane = -1;
    burst_checked = 0;
    tone_queue.delete();
    tone_presenting = 0;
    hold_active = 0;
    ready_low_left = 0;
  endfunction

  // sample side
  initial begin : fft_samples
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (!rst_core_n) begin
        fft_smp_ready = 1'b0;
      end else begin
        bit drop;
        if (judging && fft_smp_valid === 1'b1 && smp_beat == 0 && !burst_checked) begin
          identify(fft_smp_data);
          burst_seen = $realtime;
          burst_checked = 1;
          window_seen(burst_lane);
          if (burst_lane >= 0)
            check_order(burst_lane, burst_first);
        end
        if (hold_release) begin
          hold_active = 0;
          hold_release = 0;
          hold_lane = -1;
        end
        if (hold_lane >= 0 && fft_smp_valid === 1'b1 && burst_checked && burst_lane == hold_lane
            && smp_beat == hold_beat)
          hold_active = 1;
        drop = 0;
        if (!last_dropped && fft_drop_per_mille > 0)
          drop = (rng.next() % 1000) < fft_drop_per_mille;
        last_dropped = drop;
        fft_smp_ready = !(drop || hold_active || ready_low_left > 0);
        if (ready_low_left > 0)
          ready_low_left--;
      end
    end
  end

  initial begin : fft_sample_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      if (judging && rst_core_n && fft_smp_valid === 1'b1 && fft_smp_ready === 1'b1) begin
        smp_beats_total++;
        if (!burst_checked) begin
          identify(fft_smp_data);
          burst_seen = $realtime;
          burst_checked = 1;
          window_seen(burst_lane);
        end
        if (burst_lane >= 0) begin
          logic [47:0] wanted;
          last_activity[burst_lane] = cycle;
          wanted = stream[burst_lane].beat(burst_first + 4 * smp_beat);
          for (int i = 0; i < 4; i++)
            if (fft_smp_data[12*i +: 12] !== wanted[12*i +: 12]) begin
              // a sample of a later turn of the ring marks a window overrun by a long stall
              if (overrun_allowed && later_turn(burst_lane, burst_first + 4 * smp_beat + i, fft_smp_data[12*i +: 12]))
                burst_overwritten++;
              else begin
                fail($sformatf("lane %0d: window at sample %0d beat %0d is %012h, expected %012h",
                               burst_lane, burst_first, smp_beat, fft_smp_data, wanted));
                break;
              end
            end
        end
        smp_beat++;
        if (smp_beat == WINDOW_BEATS) begin
          window_done();
          smp_beat = 0;
          burst_checked = 0;
          burst_lane = -1;
          burst_overwritten = 0;
        end
      end
    end
  end

  // tone side
  initial begin : fft_tones
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (!rst_core_n) begin
        fft_tone_valid = 1'b0;
        tone_presenting = 0;
      end else if (!tone_presenting) begin
        fft_tone_valid = 1'b0;
        tone_paused = tone_pause;
        if (tone_queue.size() > 0 && tone_queue[0].ready_cycle <= cycle && !tone_pause) begin
          tone_window head;
          head = tone_queue[0];
          if (tone_pause_lane == head.lane && head.next_beat == tone_pause_beat) begin
            tone_pause = 1;
            tone_paused = 1;
            tone_pause_lane = -1;
          end else if (tone_gap_per_mille == 0 || (rng.next() % 1000) >= tone_gap_per_mille) begin
            fft_tone_data = head.beats[head.next_beat];
            fft_tone_valid = 1'b1;
            tone_presenting = 1;
          end
        end
      end
    end
  end

  initial begin : fft_tone_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      if (rst_core_n && fft_tone_valid === 1'b1 && fft_tone_ready === 1'b1 && tone_presenting) begin
        tone_window head;
        head = tone_queue[0];
        last_activity[head.lane] = cycle;
        last_tone_edge[head.lane] = cycle + 1;
        head.started = 1;
        head.next_beat++;
        tone_presenting = 0;
        if (head.next_beat == WINDOW_BEATS)
          void'(tone_queue.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder bank clocks

  longint bank_suspects[LANES][$];
  longint bank_suspect_tails[LANES][$];
  longint bank_suspect_refused[LANES][$];
  longint refused_cycles = 0;
  int bank_lead_worst = -1;
  int bank_tail_worst = -1;
  longint bank_rises = 0;

  // A window of the lane is on the sample bus, in the FFT, or owed to the demapper
  function automatic bit lane_in_flight(int lane);
    if (burst_checked && (burst_lane == lane || burst_lane < 0))
      return 1;
    foreach (tone_queue[i])
      if (tone_queue[i].lane == lane)
        return 1;
    return dmp_expect[lane].size() > 0;
  endfunction

  // Cycles from a bank clock rise to now, less those in which the FFT refused a beat
  function automatic longint lead_of(int lane, int i);
    return cycle - bank_suspects[lane][i] - (refused_cycles - bank_suspect_refused[lane][i]);
  endfunction

  // A window's first beat excuses the bank clock rises of its lane just before it
  function automatic void window_seen(int lane);
    if (lane < 0)
      return;
    while (bank_suspects[lane].size() > 0) begin
      if (lead_of(lane, 0) > bank_lead_worst)
        bank_lead_worst = int'(lead_of(lane, 0));
      void'(bank_suspects[lane].pop_front());
      void'(bank_suspect_tails[lane].pop_front());
      void'(bank_suspect_refused[lane].pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // LANE_STATE at the register, from the watch in the packet decoder

  logic [7:0] lane_state_seen = '0;
  longint state_fall_edge[LANES] = '{default: -1};
  longint state_rise_edge[LANES] = '{default: -1};
  bit stop_overdue[LANES];
  int state_stops = 0;
  int state_stop_worst = -1;
  int reset_rises_checked = 0;
  int held_rises_checked = 0;

  // The lane's clock running in the cycle after the edge_number, as bit L of the register shows it
  function automatic bit clock_bit_after(int lane, longint edge_number);
    if (state_fall_edge[lane] < 0 || state_fall_edge[lane] > edge_number)
      return state_rise_edge[lane] >= 0 && state_rise_edge[lane] <= edge_number;
    return state_rise_edge[lane] > state_fall_edge[lane] && state_rise_edge[lane] <= edge_number;
  endfunction

  // Edge at which the last word of the response to the LANE_EN write that stops the lane left pkt_out,
  // or -1 while that response is still on its way. A write that sets the bit again raises it before
  // its own response ends, so an end before the latest rise belongs to an earlier stop.
  function automatic longint stop_edge_of(int lane);
    if (stop_from[lane] < 0 || stop_from[lane] + 1 <= state_rise_edge[lane])
      return -1;
    return stop_from[lane] + 1;
  endfunction

  // Bits L and 4+L fall together, at most STOP_BOUND cycles after the latest of the end of the
  // LANE_EN write's response, the lane's last dmp_ beat and its last tone beat, and no beat of the
  // lane comes after
  function automatic void lane_stopped(int lane, longint edge_number);
    longint latest;
    latest = last_dmp_edge[lane] > last_tone_edge[lane] ? last_dmp_edge[lane] : last_tone_edge[lane];
    if (latest > edge_number)
      fail($sformatf("lane %0d: LANE_STATE fell at edge %0d, before the lane's beat at edge %0d", lane, edge_number, latest));
    state_stops++;

    // a response still on its way is the latest event, and the stop came before it
    if (stop_edge_of(lane) < 0)
      return;
    if (stop_edge_of(lane) > latest)
      latest = stop_edge_of(lane);
    if (edge_number - latest > state_stop_worst)
      state_stop_worst = int'(edge_number - latest);
    if (edge_number - latest > STOP_BOUND)
      fail($sformatf("lane %0d: LANE_STATE bits %0d and %0d fell %0d cycles after the latest of the LANE_EN response, the last dmp_ beat and the last tone beat, bound %0d",
                     lane, lane, 4 + lane, edge_number - latest, STOP_BOUND));
  endfunction

  function automatic void take_lane_states();
    while (str_top_bank_watch::state_time.size() > 0) begin
      realtime at;
      logic [7:0] value;
      bit in_reset;
      longint edge_number;
      at = str_top_bank_watch::state_time.pop_front();
      value = str_top_bank_watch::state_value.pop_front();
      in_reset = str_top_bank_watch::state_reset.pop_front();
      edge_number = longint'($floor(at / core_period_ns + 0.5));
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_state_seen[lane] && !value[lane])
          state_fall_edge[lane] = edge_number;
        if (!lane_state_seen[lane] && value[lane])
          state_rise_edge[lane] = edge_number;
        if (in_reset || !judging)
          continue;
        if (lane_state_seen[4 + lane] && !value[4 + lane] && value[lane])
          fail($sformatf("lane %0d: LANE_STATE bit %0d fell at edge %0d with bit %0d still set", lane, 4 + lane,
                         edge_number, lane));
        if (lane_state_seen[lane] && !value[lane] && lane_state_seen[4 + lane] && value[4 + lane])
          fail($sformatf("lane %0d: LANE_STATE bit %0d fell at edge %0d with bit %0d still set", lane, lane, edge_number,
                         4 + lane));
        if (lane_state_seen[lane] && !value[lane])
          lane_stopped(lane, edge_number);
        if (value[lane])
          stop_overdue[lane] = 0;
      end
      lane_state_seen = value;
    end
  endfunction

  // A stop that never shows: the lane is done and its write answered, yet bit L stays set
  initial begin : lane_state_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      take_lane_states();
      if (str_top_bank_watch::state_watches == 0 || !judging || !rst_core_n)
        continue;
      for (int lane = 0; lane < LANES; lane++) begin
        longint latest;
        if (!lane_state_seen[lane] || stop_edge_of(lane) < 0 || stop_overdue[lane] || lane_in_flight(lane))
          continue;
        latest = last_dmp_edge[lane] > last_tone_edge[lane] ? last_dmp_edge[lane] : last_tone_edge[lane];
        if (stop_edge_of(lane) > latest)
          latest = stop_edge_of(lane);
        // allow for a grant just ahead of the stop, whose first beat may take BANK_LEAD cycles to show
        if (cycle > latest + STOP_BOUND + BANK_LEAD) begin
          stop_overdue[lane] = 1;
          fail($sformatf("lane %0d: LANE_STATE bit %0d still set %0d cycles after the latest of the LANE_EN response, the last dmp_ beat and the last tone beat, bound %0d",
                         lane, lane, cycle - latest, STOP_BOUND));
        end
      end
    end
  end

  // Bank clocks in reset: the enable is a top register, held low while rst_core_n is asserted and
  // for the synchronizer's two cycles after, so no rise comes at an edge_number that ends a cycle of reset.
  // While LANE_EN holds a lane in reset it has no window in flight, and its bank clock rises only
  // within BANK_TAIL cycles of its last beat.
  function automatic void check_rise_in_reset(int lane, longint edge_number, realtime at);
    bit in_reset;
    longint latest;
    in_reset = core_reset_fall < at && (core_reset_rise < core_reset_fall || core_reset_rise > at);
    if (in_reset || (core_reset_rise >= 0 && at >= core_reset_rise && at - core_reset_rise < 2.0 * core_period_ns - 0.001)) begin
      string when;
      when = in_reset ? "with rst_core_n asserted" : "within two cycles of the release of rst_core_n";
      fail($sformatf("lane %0d: reorder bank clock rose at %0.1f ns, %s", lane, at, when));
      return;
    end
    reset_rises_checked++;
    if (str_top_bank_watch::state_watches == 0 || clock_bit_after(lane, edge_number - 1))
      return;
    held_rises_checked++;
    latest = last_dmp_edge[lane] > last_tone_edge[lane] ? last_dmp_edge[lane] : last_tone_edge[lane];
    if (edge_number > latest + BANK_TAIL)
      fail($sformatf("lane %0d: reorder bank clock rose at edge %0d while LANE_EN held the lane in reset, %0d cycles after its last beat",
                     lane, edge_number, edge_number - latest));
  endfunction

  initial begin : bank_clock_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      take_lane_states();
      while (str_top_bank_watch::rise_time.size() > 0) begin
        realtime at;
        int lane;
        longint rise_cycle;
        real phase;
        at = str_top_bank_watch::rise_time.pop_front();
        lane = str_top_bank_watch::rise_lane.pop_front();
        rise_cycle = longint'($floor((at - core_period_ns / 2.0) / core_period_ns + 0.5)) + 1;
        phase = at - core_period_ns / 2.0 - real'(rise_cycle - 1) * core_period_ns;
        if (!judging || lane < 0)
          continue;
        bank_rises++;
        if (phase > 0.001 || phase < -0.001) begin
          fail($sformatf("lane %0d: reorder bank clock rose at %0.3f ns, not at a rising edge of clk_core", lane, at));
          continue;
        end
        check_rise_in_reset(lane, rise_cycle, at);
        if (lane_in_flight(lane))
          continue;
        if (bank_suspects[lane].size() == 0 || bank_suspects[lane][$] != rise_cycle) begin
          bank_suspects[lane].push_back(rise_cycle);
          bank_suspect_tails[lane].push_back(rise_cycle - last_activity[lane]);
          bank_suspect_refused[lane].push_back(refused_cycles);
        end
      end
      if (rst_core_n && fft_smp_valid === 1'b1 && fft_smp_ready === 1'b0)
        refused_cycles++;

      // a rise that is neither just after the lane's last beat nor just before its next window ran the banks idle
      for (int lane = 0; lane < LANES; lane++)
        while (bank_suspects[lane].size() > 0 && lead_of(lane, 0) > BANK_LEAD) begin
          longint tail;
          tail = bank_suspect_tails[lane].pop_front();
          void'(bank_suspect_refused[lane].pop_front());
          if (tail > BANK_TAIL) begin
            fail($sformatf("lane %0d: reorder bank clock ran in cycle %0d, %0d cycles after the lane's last beat with no window in flight",
                           lane, bank_suspects[lane][0], tail));
            bank_suspects[lane].delete();
            bank_suspect_tails[lane].delete();
            bank_suspect_refused[lane].delete();
          end else begin
            if (tail > bank_tail_worst)
              bank_tail_worst = int'(tail);
            void'(bank_suspects[lane].pop_front());
          end
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Demapper sink

  int dmp_drop_per_mille = 0;
  longint dmp_beats_total = 0;
  // dmp_ready is held low for dmp_hold_cycles once the lane's last owed window reaches pair dmp_hold_pair
  int dmp_hold_lane = -1;
  int dmp_hold_pair = 0;
  int dmp_hold_cycles = 0;
  int dmp_hold_left = 0;

  initial begin : dmp_driver
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (!rst_core_n)
        dmp_ready = 1'b0;
      else if (dmp_hold_left > 0) begin
        dmp_ready = 1'b0;
        dmp_hold_left--;
      end else if (dmp_drop_per_mille > 0)
        dmp_ready = (rng.next() % 1000) >= dmp_drop_per_mille;
      else
        dmp_ready = 1'b1;
    end
  end

  function automatic void dmp_beat(logic [63:0] word);
    dmp_beat_t beat;
    expected_window head;
    int lane;
    beat = unpack_dmp_beat(word);
    lane = beat.lane;
    beats_seen[lane]++;
    last_activity[lane] = cycle;
    last_dmp_edge[lane] = cycle + 1;
    if (dmp_expect[lane].size() == 0) begin
      fail($sformatf("lane %0d: demapper beat %016h with no window expected", lane, word));
      return;
    end
    head = dmp_expect[lane][0];
    if (head.optional && head.next_pair == 0 && word !== head.beats[0] && dmp_expect[lane].size() > 1
        && word === dmp_expect[lane][1].beats[0]) begin
      drop_optional(lane, head);
      void'(dmp_expect[lane].pop_front());
      head = dmp_expect[lane][0];
    end
    if (word !== head.beats[head.next_pair]) begin
      dmp_beat_t wanted;
      wanted = unpack_dmp_beat(head.beats[head.next_pair]);
      if (!head.bad) begin
        fail($sformatf("lane %0d: window at sample %0d, pair %0d: beat %016h, expected %016h", lane,
                       head.first, head.next_pair, word, head.beats[head.next_pair]));
        $display("  got pair %0d first %0d saturated %0d epoch bit %0d, expected pair %0d saturated %0d epoch bit %0d",
                 beat.pair, beat.first_pair, beat.saturated, beat.epoch_bit, wanted.pair, wanted.saturated,
                 wanted.epoch_bit);
      end
      head.bad = 1;
    end
    head.next_pair++;
    if (lane == dmp_hold_lane && head.next_pair == dmp_hold_pair && dmp_expect[lane].size() == 1) begin
      note($sformatf("lane %0d: dmp_ready held low for %0d cycles with %0d pairs of its last window owed", lane,
                     dmp_hold_cycles, WINDOW_BEATS - dmp_hold_pair));
      dmp_hold_left = dmp_hold_cycles;
      dmp_hold_lane = -1;
    end
    if (head.next_pair == WINDOW_BEATS) begin
      if (!head.bad) begin
        windows_ok[lane]++;
        window_ok_by_key[lane][head.key] = 1;
      end
      void'(dmp_expect[lane].pop_front());
    end
  endfunction

  initial begin : dmp_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      if (judging && rst_core_n && dmp_valid === 1'b1 && dmp_ready === 1'b1) begin
        dmp_beats_total++;
        dmp_beat(dmp_data);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host on the packet ports

  int pkt_out_drop_per_mille = 0;
  int next_request_id = 0;
  logic [31:0] pkt_words[$];
  bit pkt_word_header[$];
  host_request requests[$];
  host_request current_response;
  int response_words_left = 0;
  bit status_pending = 0;
  logic [31:0] status_header;
  bit pkt_presenting = 0;

  // requests taken and responses whose last word has left pkt_out
  int headers_taken = 0;
  int responses_finished = 0;
  longint response_end_cycle = -1;
  host_request untaken[$];
  longint header_shown_cycle = 0;
  int take_wait_worst = -1;
  int words_taken = 0;
  longint word_taken_cycle = -1;

  initial begin : pkt_driver
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (!rst_core_n) begin
        pkt_in_valid = 1'b0;
        pkt_presenting = 0;
      end else if (!pkt_presenting) begin
        if (pkt_words.size() > 0) begin
          pkt_in_data = pkt_words[0];
          pkt_in_valid = 1'b1;
          pkt_presenting = 1;
          if (pkt_word_header[0])
            header_shown_cycle = cycle;
        end else begin
          pkt_in_valid = 1'b0;
        end
      end
      if (!rst_core_n)
        pkt_out_ready = 1'b0;
      else if (pkt_out_drop_per_mille > 0)
        pkt_out_ready = (rng.next() % 1000) >= pkt_out_drop_per_mille;
      else
        pkt_out_ready = 1'b1;
    end
  end

  initial begin : pkt_in_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      if (rst_core_n && pkt_presenting && pkt_in_ready === 1'b1) begin
        void'(pkt_words.pop_front());
        words_taken++;
        word_taken_cycle = cycle;
        if (pkt_word_header.pop_front()) begin
          int done_before;
          // a response that ends on this same edge has not left yet
          done_before = responses_finished - (response_end_cycle == cycle ? 1 : 0);
          if (judging && headers_taken > done_before)
            fail($sformatf("request header %08h taken before the last word of the response ahead of it left pkt_out",
                           pkt_in_data));
          if (judging && headers_taken > 0)
            check_take_wait();
          if (untaken.size() > 0)
            untaken.pop_front().taken_cycle = cycle;
          headers_taken++;
        end
        pkt_presenting = 0;
      end
    end
  end

  // Take the waiting header within TAKE_BOUND cycles of the response's last word
  function automatic void check_take_wait();
    longint waiting_from;
    int wait_cycles;
    waiting_from = header_shown_cycle > response_end_cycle ? header_shown_cycle : response_end_cycle;
    wait_cycles = int'(cycle - waiting_from);
    if (wait_cycles > take_wait_worst)
      take_wait_worst = wait_cycles;
    if (wait_cycles > TAKE_BOUND)
      fail($sformatf("request header %08h taken %0d cycles after the response ahead of it left pkt_out, bound %0d",
                     pkt_in_data, wait_cycles, TAKE_BOUND));
  endfunction

  // LANE_EN writes start or end a lane's stop, and LANE_STATE must show a stop within STOP_BOUND cycles
  function automatic void check_lane_state(host_request request);
    if (!request.top || request.addr != 8'h02 || request.op != OP_READ_REG || request.data.size() != 1)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      longint since;
      if (stop_from[lane] < 0 || lane_in_flight(lane))
        continue;
      since = stop_from[lane] > last_activity[lane] ? stop_from[lane] : last_activity[lane];
      if (request.taken_cycle >= since + STOP_BOUND && (request.data[0][lane] !== 1'b0 || request.data[0][4 + lane] !== 1'b0))
        fail($sformatf("lane %0d: LANE_STATE %08h read %0d cycles after the lane's last beat and its disable, bound %0d",
                       lane, request.data[0], request.taken_cycle - since, STOP_BOUND));

      // the register is read two cycles after its header is taken
      if (!stop_measured[lane] && request.data[0][lane] === 1'b0) begin
        stop_measured[lane] = 1;
        if (request.taken_cycle + 2 - since > stop_delay_worst)
          stop_delay_worst = int'(request.taken_cycle + 2 - since);
      end
    end
  endfunction

  function automatic void response_finished(host_request request);
    request.done = 1;
    request.end_cycle = cycle;
    responses_finished++;
    response_end_cycle = cycle;
    check_lane_state(request);
    if (request.top && request.addr == 8'h01 && request.op == OP_WRITE_REG)
      for (int lane = 0; lane < LANES; lane++)
        if (request.payload[lane])
          stop_from[lane] = -1;
        else if (stop_from[lane] < 0) begin
          stop_from[lane] = cycle;
          stop_measured[lane] = 0;
        end
  endfunction

  function automatic int payload_of(host_request request, logic [3:0] code);
    if (code != RSP_READ_DATA)
      return 0;
    return request.op == OP_READ_TAP ? 2 : 1;
  endfunction

  function automatic void response_header(logic [31:0] word);
    header_t header;
    header = unpack_header(word);
    if (header.code == RSP_STATUS) begin
      status_pending = 1;
      status_header = word;
      return;
    end
    if (requests.size() == 0) begin
      fail($sformatf("response %08h with no request outstanding", word));
      return;
    end
    current_response = requests[0];
    if (int'(header.lane) != current_response.lane || header.top != current_response.top
        || int'(header.addr) != current_response.addr || word[24:16] != 0)
      fail($sformatf("response %08h does not carry the lane, top bit and address of request %0d",
                     word, current_response.id));
    if (!(header.code inside {RSP_WRITE_ACK, RSP_READ_DATA, RSP_ERROR}))
      fail($sformatf("response %08h has an unknown code", word));
    if (header.code != RSP_ERROR && header.low != 0)
      fail($sformatf("response %08h has nonzero bits 7:0", word));
    current_response.header = word;
    response_words_left = payload_of(current_response, header.code);
    if (response_words_left == 0) begin
      response_finished(current_response);
      void'(requests.pop_front());
      current_response = null;
    end
  endfunction

  initial begin : pkt_out_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      if (judging && rst_core_n && pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
        logic [31:0] word;
        word = pkt_out_data;
        if (status_pending) begin
          int lane;
          lane = int'(status_header[27:26]);
          status_pending = 0;
          statuses_seen[lane]++;
          if (status_header != {RSP_STATUS, 2'(lane), 1'b0, 9'b0, 8'h00, word[31:24]})
            fail($sformatf("lane %0d: status header %08h does not fit its word %08h", lane,
                           status_header, word));
          status_arrived(lane, word);
        end else if (response_words_left > 0 && current_response != null) begin
          current_response.data.push_back(word);
          response_words_left--;
          if (response_words_left == 0) begin
            response_finished(current_response);
            void'(requests.pop_front());
            current_response = null;
          end
        end else begin
          response_header(word);
        end
      end
    end
  end

  function automatic void host_reset();
    foreach (requests[i])
      requests[i].lost = 1;
    requests.delete();
    pkt_words.delete();
    pkt_word_header.delete();
    pkt_presenting = 0;
    headers_taken = 0;
    responses_finished = 0;
    untaken.delete();
    current_response = null;
    response_words_left = 0;
    status_pending = 0;
  endfunction

  function automatic host_request send(logic [3:0] op, int lane, bit top, int addr, int epoch = 0,
                                       logic [31:0] first = 0, logic [31:0] second = 0);
    host_request request;
    request = new();
    request.id = next_request_id++;
    request.op = op;
    request.lane = lane;
    request.top = top;
    request.addr = addr;
    request.epoch = epoch;
    request.done = 0;
    request.lost = 0;
    request.payload = first;
    request.taken_cycle = -1;
    request.end_cycle = -1;
    untaken.push_back(request);
    pkt_words.push_back(request_header(op, lane, top, addr, epoch));
    pkt_word_header.push_back(1);
    if (request_payload(op) >= 1) begin
      pkt_words.push_back(first);
      pkt_word_header.push_back(0);
    end
    if (request_payload(op) == 2) begin
      pkt_words.push_back(second);
      pkt_word_header.push_back(0);
    end
    requests.push_back(request);
    return request;
  endfunction

  task automatic finish_request(host_request request);
    longint limit;
    limit = cycle + RESPONSE_TIMEOUT;
    while (!request.done && !request.lost && cycle < limit)
      @(negedge clk_core);
    if (!request.done && !request.lost)
      fail($sformatf("request %0d (op %0h lane %0d top %0d addr %02h) got no response in %0d cycles",
                     request.id, request.op, request.lane, request.top, request.addr, RESPONSE_TIMEOUT));
  endtask

  task automatic access(logic [3:0] op, int lane, bit top, int addr, int epoch, logic [31:0] first,
                        logic [31:0] second, output host_request request);
    request = send(op, lane, top, addr, epoch, first, second);
    finish_request(request);
  endtask

  function automatic logic [3:0] code_of(host_request request);
    return request.header[31:28];
  endfunction

  function automatic void expect_code(host_request request, logic [3:0] code, logic [7:0] error, string what);
    if (!request.done)
      return;
    if (code_of(request) != code || (code == RSP_ERROR && request.header[7:0] != error))
      fail($sformatf("%s: response %08h, expected code %0h error %02h", what, request.header, code, error));
  endfunction

  task automatic write_reg(int lane, bit top, int addr, logic [31:0] value);
    host_request request;
    access(OP_WRITE_REG, lane, top, addr, 0, value, 0, request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("write lane %0d top %0d register %02h", lane, top, addr));
  endtask

  task automatic read_reg(int lane, bit top, int addr, output logic [31:0] value);
    host_request request;
    access(OP_READ_REG, lane, top, addr, 0, 0, 0, request);
    expect_code(request, RSP_READ_DATA, 0, $sformatf("read lane %0d top %0d register %02h", lane, top, addr));
    value = request.data.size() > 0 ? request.data[0] : 'x;
  endtask

  task automatic check_reg(int lane, bit top, int addr, logic [31:0] wanted, logic [31:0] mask = '1);
    logic [31:0] value;
    read_reg(lane, top, addr, value);
    if (((value ^ wanted) & mask) != 0)
      fail($sformatf("lane %0d top %0d register %02h reads %08h, expected %08h (mask %08h)", lane, top,
                     addr, value, wanted, mask));
  endtask

  task automatic expect_error(logic [3:0] op, int lane, bit top, int addr, int epoch, logic [7:0] error,
                              string what);
    host_request request;
    access(op, lane, top, addr, epoch, 32'h1234_5678, 32'h0bad_cafe, request);
    expect_code(request, RSP_ERROR, error, what);
  endtask

  // PEAK of a lane whose session began after its reset, against the model: the peak of the last
  // search that had certainly ended when the request was sent, or of one that ends while it is
  // on its way. A search has ended before the AFE delivers sample 600 of its symbol.
  task automatic check_peak(int lane, string what);
    host_request request;
    longint first_count;
    longint last_count;
    int choices[$];
    bit matched;
    string list;
    if (framer[lane] == null || !lane_open[lane] || model_frozen[lane]) begin
      fail($sformatf("bench: lane %0d has no timing to check PEAK %s against", lane, what));
      return;
    end
    first_count = emitted[lane];
    access(OP_READ_REG, lane, 0, REG_PEAK, 0, 0, 0, request);
    last_count = emitted[lane];
    expect_code(request, RSP_READ_DATA, 0, $sformatf("lane %0d PEAK read %s", lane, what));
    if (!request.done || request.data.size() != 1)
      return;
    choices.push_back(0);
    foreach (framer[lane].syncs[i]) begin
      sync_t sync;
      sync = framer[lane].syncs[i];
      if (first_count > sync.symbol_start + 600) begin
        choices.delete();
        choices.push_back(sync.peak);
      end else if (last_count > sync.symbol_start + CORE_SAMPLES + lags - 1) begin
        choices.push_back(sync.peak);
      end
    end
    matched = 0;
    list = "";
    foreach (choices[i]) begin
      if (request.data[0] === 32'(choices[i]))
        matched = 1;
      list = {list, i == 0 ? "" : " or ", $sformatf("%0d", choices[i])};
    end
    if (!matched)
      fail($sformatf("lane %0d: PEAK reads %0d %s (samples %0d to %0d), model %s", lane, request.data[0],
                     what, first_count, last_count, list));
    else
      note($sformatf("lane %0d: PEAK reads %0d %s", lane, request.data[0], what));
    if (choices.size() == 1 && choices[0] == 0)
      fail($sformatf("bench: lane %0d has searched no symbol to check PEAK %s", lane, what));
  endtask

  // PEAK of each lane in mask once the search of the symbol after its lock symbol has ended, and
  // before the next sync symbol's search: the lane does not take that symbol's result, so PEAK
  // keeps the lock's peak. Returns the lanes read in time whose symbol after the lock has a peak
  // other than the lock's.
  task automatic check_peak_past_lock(input logic [3:0] mask, input int symbols, output logic [3:0] shown);
    sync_t lock;
    longint first;
    longint last;
    logic [3:0] pending;
    longint limit;
    shown = 0;
    pending = mask;
    limit = cycle + longint'(symbols) * 600;
    while (pending != 0 && cycle < limit) begin
      for (int lane = 0; lane < LANES; lane++) begin
        str_search after;
        if (!pending[lane] || framer[lane] == null || model_frozen[lane] || framer[lane].state != STATE_LOCKED)
          continue;

        // the span between the two searches after the lock
        foreach (framer[lane].syncs[i])
          if (framer[lane].syncs[i].locked) begin
            lock = framer[lane].syncs[i];
            break;
          end
        first = lock.symbol_start + SYMBOL_SAMPLES + 600 + 8;
        last = lock.symbol_start + longint'(period) * SYMBOL_SAMPLES + CORE_SAMPLES - 40;
        if (emitted[lane] < first)
          continue;
        pending[lane] = 0;
        if (emitted[lane] > last) begin
          note($sformatf("lane %0d: at sample %0d, past the span %0d to %0d between the searches after its lock",
                         lane, emitted[lane], first, last));
          continue;
        end

        after = new(lags, framer[lane].shift, framer[lane].search_threshold);
        after.run(stream[lane], lock.symbol_start + SYMBOL_SAMPLES, framer[lane].signs);
        check_peak(lane, $sformatf("after the symbol after its lock, whose peak is %0d", after.peak));
        shown[lane] = after.peak != lock.peak;
      end
      @(negedge clk_core);
    end
    if (pending != 0)
      fail($sformatf("lanes %b did not reach the span after the symbol after their lock within %0d symbols",
                     pending, symbols));
  endtask

  // A PEAK read queued right behind the LANE_EN write that starts the lane: 0, or error 0x04 if the
  // lane is not alive yet
  task automatic peak_behind_enable(logic [3:0] mask, int lane);
    host_request request;
    host_request behind;
    request = send(OP_WRITE_REG, 0, 1, 8'h01, 0, {28'b0, mask});
    behind = send(OP_READ_REG, lane, 0, REG_PEAK);
    finish_request(request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("set LANE_EN to %b", mask));
    finish_request(behind);
    if (behind.done && code_of(behind) == RSP_ERROR) begin
      expect_code(behind, RSP_ERROR, ERR_LANE_OFF, $sformatf("lane %0d PEAK read right after LANE_EN rises", lane));
      note($sformatf("lane %0d PEAK read right after LANE_EN rose: error 0x04, lane not yet alive", lane));
    end else begin
      expect_code(behind, RSP_READ_DATA, 0, $sformatf("lane %0d PEAK read right after LANE_EN rises", lane));
      if (behind.done && behind.data.size() == 1 && behind.data[0] !== 32'h0)
        fail($sformatf("lane %0d: PEAK reads %08h right after LANE_EN rose", lane, behind.data[0]));
      else
        note($sformatf("lane %0d PEAK read right after LANE_EN rose: 0", lane));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset checks: nothing is accepted or offered while the logic behind a port is in reset

  int core_release_edges = 99;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_release_edges <= 0;
    else if (core_release_edges < 99)
      core_release_edges <= core_release_edges + 1;

  initial begin : reset_monitor
    wait (clocks_on);
    forever begin
      @(negedge clk_core);
      if (!judging)
        continue;
      if (!rst_core_n || core_release_edges < 2) begin
        if (pkt_in_ready !== 1'b0)
          fail($sformatf("pkt_in_ready is %b in reset or its first two cycles after", pkt_in_ready));
        if (fft_tone_ready !== 1'b0)
          fail($sformatf("fft_tone_ready is %b in reset or its first two cycles after", fft_tone_ready));
        if (fft_smp_valid !== 1'b0)
          fail($sformatf("fft_smp_valid is %b in reset or its first two cycles after", fft_smp_valid));
      end
      if (!rst_core_n) begin
        if (dmp_valid !== 1'b0)
          fail($sformatf("dmp_valid is %b in reset", dmp_valid));
        if (pkt_out_valid !== 1'b0)
          fail($sformatf("pkt_out_valid is %b in reset", pkt_out_valid));
      end
    end
  end

  realtime core_reset_fall = 0.0;
  realtime core_reset_rise = -1.0;

  always @(posedge rst_core_n)
    core_reset_rise = $realtime;

  // Bench state follows the core reset at once, as the FFT beyond the block does
  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    if (clocks_on) begin
      fft_reset();
      host_reset();
      lanes_enabled = 4'h0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_clear(lane);
        close_time[lane] = $realtime;
        stop_from[lane] = cycle;
        stop_measured[lane] = 1;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reset pulse of the minimum length, from a random point in the cycle
  task automatic pulse_reset(bit core, bit smp);
    #(real'(rng.next() % 1000) / 1000.0 * core_period_ns);
    if (core)
      rst_core_n = 1'b0;
    if (smp)
      rst_smp_n = 1'b0;
    note($sformatf("%s%s asserted for %0.1f ns", core ? "rst_core_n " : "", smp ? "rst_smp_n " : "",
                   reset_min_ns));
    #(reset_min_ns);
    if (core)
      rst_core_n = 1'b1;
    if (smp)
      rst_smp_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Lane bring-up

  str_tap_store host_taps[LANES];

  function automatic void choose_taps(int lane);
    host_taps[lane] = new();
    for (int k = 0; k < TONES; k++) begin
      host_taps[lane].w0[k] = '{rng.range(-23000, 23000), rng.range(-23000, 23000)};
      host_taps[lane].w1[k] = '{rng.range(-6000, 6000), rng.range(-6000, 6000)};
    end
  endfunction

  task automatic configure_lane(int lane);
    logic [31:0] epoch_word;
    str_tap_store version;
    host_request batch[$];
    write_reg(lane, 0, REG_SEED, seed_of[lane]);
    write_reg(lane, 0, REG_SEARCH, search_word[lane]);
    write_reg(lane, 0, REG_LOCK, LOCK_WORD);
    write_reg(lane, 0, REG_SYNC, period);
    read_reg(lane, 0, REG_EPOCH, epoch_word);
    choose_taps(lane);

    // queue every tap write at once; the block takes each after the response before it
    for (int k = 0; k < TONES; k++)
      batch.push_back(send(OP_WRITE_TAP, lane, 0, k, int'(epoch_word[7:0]), pack_cplx16(host_taps[lane].w0[k]),
                           pack_cplx16(host_taps[lane].w1[k])));
    foreach (batch[k]) begin
      finish_request(batch[k]);
      expect_code(batch[k], RSP_WRITE_ACK, 0, $sformatf("tap write lane %0d tone %0d", lane, k));
    end
    version = new();
    version.copy_from(host_taps[lane]);
    version.epoch = int'(epoch_word[7:0]);
    tap_versions[lane].push_back(version);
    epoch_now[lane] = int'(epoch_word[7:0]);
    note($sformatf("lane %0d: registers and 256 taps written at epoch %0d", lane, epoch_word[7:0]));
  endtask

  // Set CTRL.run with the AFE quiet, then start its samples
  task automatic run_lane_clean(int lane);
    host_request request;
    status_t acquiring;
    afe_on[lane] = 0;
    begin_session(lane);
    acquiring = status_now[lane];
    acquiring.state = STATE_ACQUIRING;
    expect_status(lane, pack_status(acquiring), 32'h00C0_0000, -1);
    access(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 1, 0, request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("run lane %0d", lane));
    start_clean(lane);
  endtask

  task automatic enable_lanes(logic [3:0] mask);
    logic [31:0] state;
    longint limit;
    write_reg(0, 1, 8'h01, {28'b0, mask});
    lanes_enabled = mask;
    limit = cycle + 200;
    do begin
      read_reg(0, 1, 8'h02, state);
    end while (state[7:4] != mask && cycle < limit);
    if (state[7:4] != mask || state[3:0] != mask)
      fail($sformatf("LANE_STATE %08h after enabling %b", state, mask));
  endtask

  task automatic bring_up(logic [3:0] mask);
    logic [31:0] value;
    check_reg(0, 1, 8'h00, TOP_ID_VALUE);
    enable_lanes(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        configure_lane(lane);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        run_lane_clean(lane);
    note($sformatf("lanes %b running", mask));
  endtask

  task automatic wait_locked(logic [3:0] mask, int symbols);
    longint limit;
    bit all;
    limit = cycle + longint'(symbols) * 600;
    do begin
      @(negedge clk_core);
      all = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && locked_seen[lane] == 0)
          all = 0;
    end while (!all && cycle < limit);
    if (!all)
      fail($sformatf("lanes %b not all locked within %0d symbols", mask, symbols));
  endtask

  task automatic wait_delivered(int lane, int count, int symbols);
    longint limit;
    int target;
    target = windows_ok[lane] + count;
    limit = cycle + longint'(symbols) * 600;
    while (windows_ok[lane] < target && cycle < limit)
      @(negedge clk_core);
    if (windows_ok[lane] < target)
      fail($sformatf("lane %0d: %0d windows delivered whole, expected %0d within %0d symbols", lane,
                     windows_ok[lane], target, symbols));
  endtask

  task automatic wait_symbols(int count);
    wait_cycles(int'(real'(count) * SYMBOL_SAMPLES * SMP_PERIOD_NS / core_period_ns) + 1);
  endtask

  // Windows whose samples arrived before the cut, and how many came out whole and right
  function automatic void tally(int lane, longint cut, output int expected, output int good);
    expected = 0;
    good = 0;
    if (framer[lane] == null)
      return;
    for (int i = 0; i < framer[lane].windows.size(); i++) begin
      int key;
      key = session[lane] * 65536 + framer[lane].windows[i].index;
      if (framer[lane].windows[i].first + CORE_SAMPLES <= cut && !window_dropped_by_key[lane].exists(key)) begin
        expected++;
        if (window_ok_by_key[lane].exists(key))
          good++;
      end
    end
  endfunction

  // Every status due before the cut has arrived
  function automatic void check_statuses_due(int lane, longint cut);
    for (int i = status_next[lane]; i < status_expect[lane].size(); i++)
      if (status_due[lane][i] >= 0 && status_due[lane][i] < cut)
        fail($sformatf("lane %0d: status %08h (due at sample %0d) never arrived", lane,
                       status_expect[lane][i], status_due[lane][i]));
    foreach (status_unchecked[lane][i]) begin
      status_t value;
      value = unpack_status(status_unchecked[lane][i]);
      fail($sformatf("lane %0d: status %08h (epoch %0d state %0d P %0d w %0d s %0d) fits no expected one", lane,
                     status_unchecked[lane][i], value.epoch, value.state, value.prefix, value.window, value.start));
    end
  endfunction

  // Sustained rate of the lanes in mask over every window due before the cut
  function automatic real sustained_rate(logic [3:0] mask, longint cut[LANES]);
    real rate;
    rate = 125.0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        int expected;
        int good;
        real lane_rate;
        tally(lane, cut[lane], expected, good);
        lane_rate = expected > 0 ? 125.0 * real'(good) / real'(expected) : 0.0;
        note($sformatf("lane %0d: %0d of %0d windows delivered whole and right, %0.2f MS/s", lane, good,
                       expected, lane_rate));
        if (lane_rate < rate)
          rate = lane_rate;
      end
    return rate;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic power_up(logic [3:0] mask);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    wait_cycles(4);
    pulse_reset(1, 1);
    wait_cycles(4);
    bring_up(mask);
  endtask

  // Four lanes at the sample rate, two realignments, occupancy of the demapper port
  task automatic run_workload();
    longint cut[LANES];
    longint start;
    longint span;
    longint beats_before;
    real occupancy;
    real expected_occupancy;
    real rate;
    change_symbol[1] = 3 * period;
    change_delay[1] = channel_delay[1] + 3;
    change_symbol[3] = 4 * period;
    change_delay[3] = channel_delay[3] - 2;
    fft_drop_per_mille = 20;
    power_up(4'hf);
    wait_locked(4'hf, 3 * period);
    for (int lane = 0; lane < LANES; lane++)
      wait_delivered(lane, 2, 3 * period);
    note("measuring the demapper port over two superframes");
    span = longint'(2.0 * period * SYMBOL_SAMPLES * SMP_PERIOD_NS / core_period_ns);
    beats_before = dmp_beats_total;
    start = cycle;
    wait_cycles(int'(span));
    occupancy = 100.0 * real'(dmp_beats_total - beats_before) / real'(cycle - start);
    expected_occupancy = 100.0 * LANES * WINDOW_BEATS * core_period_ns / (SYMBOL_SAMPLES * SMP_PERIOD_NS)
                       * real'(period - 1) / real'(period);
    $display("FIGURE dmp_occupancy_pct %0.2f", occupancy);
    $display("FIGURE dmp_occupancy_data_pct %0.2f", occupancy * real'(period) / real'(period - 1));
    note($sformatf("demapper occupancy %0.2f%%, %0.2f%% expected from the sample rate with one sync in %0d",
                   occupancy, expected_occupancy, period));
    if (occupancy < expected_occupancy - 3.0 || occupancy > expected_occupancy + 3.0)
      fail($sformatf("demapper occupancy %0.2f%% is not the sample rate's %0.2f%%", occupancy,
                     expected_occupancy));
    wait_symbols(period);
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    note("cut: every window before this point must come out");
    wait_symbols(3);
    rate = sustained_rate(4'hf, cut);
    $display("FIGURE sustained_msps %0.2f", rate);
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    if (tap_versions[1].size() < 2 || tap_versions[3].size() < 2)
      fail("the window start of lane 1 or lane 3 never moved while locked");
    if (rate < 125.0)
      fail($sformatf("sustained rate %0.2f MS/s is below 125", rate));
  endtask

  // One-cycle drops of fft_smp_ready, demapper and packet back-pressure
  task automatic run_fft_drops();
    longint cut[LANES];
    real rate;
    change_symbol[3] = 3 * period;
    change_delay[3] = channel_delay[3] + 2;
    fft_drop_per_mille = 250;
    dmp_drop_per_mille = 100;
    pkt_out_drop_per_mille = 300;
    tone_gap_per_mille = 50;
    power_up(4'b1001);
    wait_locked(4'b1001, 3 * period);
    wait_symbols(3 * period);
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(4);
    rate = sustained_rate(4'b1001, cut);
    note($sformatf("%0d windows of 128 beats, %0d beats in all", windows_total, smp_beats_total));
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window");
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    if (tap_versions[3].size() < 2)
      fail("the window start of lane 3 never moved while locked");
    if (rate < 125.0)
      fail($sformatf("rate %0.2f MS/s with one-cycle drops of fft_smp_ready", rate));
  endtask

  // A long FFT stall in a burst: overrun windows still come whole, and their tones are dropped
  task automatic run_overrun();
    longint cut[LANES];
    longint limit;
    logic [31:0] value;
    real rate;
    overrun_allowed = 1;
    power_up(4'b1001);
    wait_locked(4'b1001, 3 * period);
    wait_delivered(0, 2, 3 * period);
    wait_delivered(3, 2, 3 * period);
    hold_beat = 64;
    hold_lane = 0;
    limit = cycle + 4 * SYMBOL_SAMPLES;
    while (!hold_active && cycle < limit)
      @(negedge clk_core);
    if (!hold_active)
      fail("lane 0 sent no window to stall");
    note("fft_smp_ready held low for 900 cycles at beat 64 of a lane 0 window");
    wait_cycles(900);
    hold_release = 1;
    wait_symbols(3 * period);
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(3);

    // settle windows that may have gone either way
    for (int lane = 0; lane < LANES; lane++)
      while (dmp_expect[lane].size() > 0 && dmp_expect[lane][0].optional
             && cycle - dmp_expect[lane][0].sent_cycle > 3000) begin
        drop_optional(lane, dmp_expect[lane][0]);
        void'(dmp_expect[lane].pop_front());
      end
    read_reg(0, 1, 8'h03, value);
    note($sformatf("DROPPED reads %08h; lane 0 expects %0d, lane 3 %0d", value, dropped_expected[0],
                   dropped_expected[3]));
    if (value[7:0] != 8'(dropped_expected[0]) || value[31:24] != 8'(dropped_expected[3])
        || value[23:8] != 0)
      fail($sformatf("DROPPED %08h, expected %0d windows of lane 0 and %0d of lane 3", value,
                     dropped_expected[0], dropped_expected[3]));
    if (overruns_seen[0] + overruns_seen[3] == 0)
      fail("the stall overran no window");
    for (int lane = 0; lane < LANES; lane += 3) begin
      read_reg(lane, 0, REG_EVENTS, value);
      if (value[1] != (dropped_expected[lane] > 0))
        fail($sformatf("lane %0d: EVENTS %08h after %0d dropped windows", lane, value, dropped_expected[lane]));
    end
    rate = sustained_rate(4'b1001, cut);
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    if (rate < 125.0)
      fail($sformatf("windows that did not overrun came out at %0.2f MS/s", rate));
    long_stalls(1);
  endtask

  // fft_smp_ready held low for LONG_STALL cycles from the end of a window of one lane, after each of
  // its data symbols in turn. The window granted in the stall waits past its overwrite and comes out
  // flagged, with its tones dropped. After a stall that ends a data symbol with two more to follow,
  // the next window is complete when ready rises and goes out right behind the overrun one, and it
  // must come out whole. The lane keeps timing through every stall (Window overrun).
  localparam int LONG_STALL = 1150;
  localparam int LONG_STALLS = 6;

  // Place of a data symbol in its superframe, counted from the sync before it
  function automatic int symbol_in_frame(int lane, longint symbol_start);
    for (int i = sync_starts[lane].size() - 1; i >= 0; i--)
      if (sync_starts[lane][i] < symbol_start)
        return int'((symbol_start - sync_starts[lane][i]) / SYMBOL_SAMPLES) % period;
    return -1;
  endfunction

  // Hold fft_smp_ready low from the end of the lane's next window of a data symbol; from_index is the
  // lane's first window after that one, or -1 if none came
  task automatic stall_after_symbol(int lane, int symbol, int cycles, output int from_index);
    window_t last;
    longint limit;
    int sent;
    bit found;
    from_index = -1;
    sent = windows_sent[lane];
    found = 0;
    limit = cycle + 2 * period * SYMBOL_SAMPLES;

    // the monitor counts a window's last beat at the falling edge, and the rising edge after it takes the beat
    while (!found && cycle < limit) begin
      @(posedge clk_core);
      if (windows_sent[lane] != sent && framer[lane] != null && next_window[lane] > 0) begin
        sent = windows_sent[lane];
        last = framer[lane].windows[next_window[lane] - 1];
        found = symbol_in_frame(lane, last.symbol_start) == symbol;
      end
    end
    if (!found) begin
      fail($sformatf("bench: lane %0d sent no window of data symbol %0d to stall after", lane, symbol));
      return;
    end
    ready_low_left = cycles;
    from_index = next_window[lane];
    note($sformatf("lane %0d: fft_smp_ready low for %0d cycles from the end of its window of data symbol %0d at sample %0d",
                   lane, cycles, symbol, last.first));
    wait_cycles(cycles + 1);
  endtask

  // Windows sent since the stall and the lane's registers: the overwritten window dropped and counted,
  // the window behind it whole, and the lane locked with run set and no loss
  task automatic long_stall_outcome(int lane, int stall, int from_index, int dropped_before, output bit kept);
    logic [31:0] events;
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] dropped;
    int overran;

    // settle windows sent close to the ring's turn whose tones are long due
    while (dmp_expect[lane].size() > 0 && dmp_expect[lane][0].optional && dmp_expect[lane][0].next_pair == 0
           && cycle - dmp_expect[lane][0].sent_cycle > 1000) begin
      drop_optional(lane, dmp_expect[lane][0]);
      void'(dmp_expect[lane].pop_front());
    end

    overran = 0;
    for (int i = from_index; i < next_window[lane]; i++) begin
      int key;
      key = session[lane] * 65536 + framer[lane].windows[i].index;
      if (!window_dropped_by_key[lane].exists(key))
        continue;
      overran++;
      if (i + 1 < next_window[lane]
          && !window_ok_by_key[lane].exists(session[lane] * 65536 + framer[lane].windows[i + 1].index))
        fail($sformatf("lane %0d: window at sample %0d, behind the overrun one at %0d, did not come out whole after stall %0d",
                       lane, framer[lane].windows[i + 1].first, framer[lane].windows[i].first, stall));
    end

    read_reg(lane, 0, REG_EVENTS, events);
    read_reg(lane, 0, REG_CTRL, control);
    read_reg(lane, 0, REG_STATUS, status);
    read_reg(0, 1, TOP_DROPPED, dropped);
    kept = events[EVENT_LOSS] === 1'b0 && control[0] === 1'b1 && status[23:22] === 2'(STATE_LOCKED);
    if (!kept)
      fail($sformatf("lane %0d lost timing at stall %0d of fft_smp_ready: EVENTS %08h, CTRL %08h, STATUS %08h",
                     lane, stall, events, control, status));
    else if (status !== pack_status(status_now[lane]))
      fail($sformatf("lane %0d: STATUS %08h after stall %0d, expected %08h", lane, status, stall,
                     pack_status(status_now[lane])));
    if (kept && events[EVENT_OVERRUN] !== (overran > 0))
      fail($sformatf("lane %0d: EVENTS %08h after stall %0d with %0d windows overrun", lane, events, stall, overran));
    for (int other = 0; other < LANES; other++)
      if (dropped[8 * other +: 8] != (other == lane ? 8'(dropped_expected[lane] - dropped_before) : 8'd0))
        fail($sformatf("DROPPED %08h after stall %0d, expected %0d windows of lane %0d and none of the others",
                       dropped, stall, dropped_expected[lane] - dropped_before, lane));
    note($sformatf("lane %0d: stall %0d overran %0d windows; EVENTS %08h, DROPPED %08h, STATUS %08h", lane, stall,
                   overran, events, dropped, status));
    if (!kept)
      return;

    // clear the overrun flag for the next stall, then see windows follow
    write_reg(lane, 0, REG_EVENTS, 32'h1 << EVENT_OVERRUN);
    wait_delivered(lane, 2, 2 * period);
  endtask

  task automatic long_stalls(int lane);
    longint cut[LANES];
    int dropped_before;
    int overruns_before;
    logic [31:0] value;
    real rate;
    note($sformatf("core reset, then lane %0d alone with fft_smp_ready low for %0d cycles from the end of a window",
                   lane, LONG_STALL));
    for (int other = 0; other < LANES; other++)
      afe_on[other] = 0;
    pulse_reset(1, 1);
    wait_cycles(4);
    windows_total = 0;
    smp_beats_total = 0;
    smp_beat = 0;
    dropped_before = dropped_expected[lane];
    overruns_before = overruns_seen[lane];

    // a window whose samples were not yet overwritten when its last beat left must come out
    overrun_margin = 0;
    bring_up(4'(1 << lane));
    wait_locked(4'(1 << lane), 3 * period);
    wait_delivered(lane, 2, 2 * period);
    note($sformatf("lane %0d window start %0d", lane, status_now[lane].window));

    // after data symbols 2, 3 and 1 in turn with a period of 4
    for (int stall = 1; stall <= LONG_STALLS; stall++) begin
      int from_index;
      bit kept;
      stall_after_symbol(lane, 1 + stall % (period - 1), LONG_STALL, from_index);
      if (from_index < 0)
        break;
      wait_symbols(2);
      long_stall_outcome(lane, stall, from_index, dropped_before, kept);
      if (!kept)
        break;
    end

    wait_symbols(period);
    for (int other = 0; other < LANES; other++)
      cut[other] = emitted[other];
    wait_symbols(3);
    while (dmp_expect[lane].size() > 0 && dmp_expect[lane][0].optional
           && cycle - dmp_expect[lane][0].sent_cycle > 3000) begin
      drop_optional(lane, dmp_expect[lane][0]);
      void'(dmp_expect[lane].pop_front());
    end
    read_reg(0, 1, TOP_DROPPED, value);
    note($sformatf("DROPPED reads %08h; lane %0d expects %0d, %0d of them with overwritten samples", value, lane,
                   dropped_expected[lane] - dropped_before, overruns_seen[lane] - overruns_before));
    if (value[8 * lane +: 8] != 8'(dropped_expected[lane] - dropped_before))
      fail($sformatf("DROPPED %08h, expected %0d windows of lane %0d", value, dropped_expected[lane] - dropped_before, lane));
    if (overruns_seen[lane] == overruns_before)
      fail($sformatf("bench: the stalls overran no window of lane %0d", lane));
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window");
    rate = sustained_rate(4'(1 << lane), cut);
    check_statuses_due(lane, cut[lane]);
    if (rate < 125.0)
      fail($sformatf("lane %0d: windows that did not overrun came out at %0.2f MS/s after the stalls", lane, rate));
  endtask

  // Clear LANE_EN[lane] with the FFT held at one beat of its window, or with its tones half back,
  // and hold dmp_ready low for hold_cycles once the lane's last window reaches pair hold_pair
  task automatic disable_lane(int lane, int beat, int tone_beat, int hold_pair = 0, int hold_cycles = 0);
    host_request request;
    host_request during;
    logic [31:0] state;
    longint limit;
    int dropped_before;
    dropped_before = dropped_expected[lane];
    if (beat >= 0) begin
      hold_beat = beat;
      hold_lane = lane;
      limit = cycle + 4 * SYMBOL_SAMPLES;
      while (!hold_active && cycle < limit)
        @(negedge clk_core);
      if (!hold_active) begin
        fail($sformatf("lane %0d sent no window to hold at beat %0d", lane, beat));
        hold_lane = -1;
        return;
      end
      tone_pause = 1;
    end else begin
      tone_pause_beat = tone_beat;
      tone_pause_lane = lane;
      limit = cycle + 4 * SYMBOL_SAMPLES;
      while (!tone_paused && cycle < limit)
        @(negedge clk_core);
      if (!tone_paused) begin
        fail($sformatf("no tones of lane %0d came back to pause at beat %0d", lane, tone_beat));
        tone_pause_lane = -1;
        return;
      end
    end
    limit = cycle + 2000;
    while (tone_presenting && cycle < limit)
      @(negedge clk_core);
    if (tone_presenting)
      fail("a tone beat was never taken");
    note($sformatf("lane %0d: clearing LANE_EN[%0d] with %s %0d held", lane, lane,
                   beat >= 0 ? "window beat" : "tone beat", beat >= 0 ? beat : tone_beat));
    lanes_enabled[lane] = 1'b0;
    request = send(OP_WRITE_REG, 0, 1, 8'h01, 0, {28'b0, lanes_enabled});
    during = send(OP_READ_REG, lane, 0, REG_SEED);
    finish_request(request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("clear LANE_EN[%0d]", lane));
    drop_unstarted(lane);
    lane_open[lane] = 0;
    model_frozen[lane] = 1;
    close_time[lane] = $realtime;
    afe_on[lane] = 0;
    finish_request(during);
    expect_code(during, RSP_ERROR, ERR_LANE_OFF, $sformatf("lane %0d access while its disable is in progress", lane));
    if (hold_cycles > 0) begin
      dmp_hold_lane = lane;
      dmp_hold_pair = hold_pair;
      dmp_hold_cycles = hold_cycles;
    end
    hold_release = 1;
    tone_pause = 0;

    // the lane may stop only once its started symbol has left dmp_ whole
    limit = cycle + 8 * SYMBOL_SAMPLES;
    do begin
      read_reg(0, 1, 8'h02, state);
    end while (state[lane] != 0 && cycle < limit);
    if (state[lane] != 0 || state[4 + lane] != 0)
      fail($sformatf("LANE_STATE %08h long after clearing LANE_EN[%0d]", state, lane));
    if (dmp_expect[lane].size() != 0)
      fail($sformatf("lane %0d stopped with %0d started symbols not delivered whole", lane, dmp_expect[lane].size()));
    if (dmp_hold_lane == lane) begin
      fail($sformatf("bench: lane %0d never reached pair %0d to hold the demapper", lane, dmp_hold_pair));
      dmp_hold_lane = -1;
    end
    note($sformatf("lane %0d stopped, %0d windows of it to be dropped", lane, dropped_expected[lane] - dropped_before));
  endtask

  // Set LANE_EN[lane] again with an access to the lane right behind it
  task automatic enable_lane(int lane);
    host_request request;
    host_request behind;
    logic [31:0] value;
    lanes_enabled[lane] = 1'b1;
    request = send(OP_WRITE_REG, 0, 1, 8'h01, 0, {28'b0, lanes_enabled});
    behind = send(OP_WRITE_REG, lane, 0, REG_SEED, 0, 32'h0000_2bad);
    finish_request(request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("set LANE_EN[%0d]", lane));
    finish_request(behind);
    if (behind.done && code_of(behind) == RSP_ERROR) begin
      expect_code(behind, RSP_ERROR, ERR_LANE_OFF, $sformatf("lane %0d write right after LANE_EN rises", lane));
      check_reg(lane, 0, REG_SEED, 32'h0000_0001);
      note($sformatf("lane %0d write right after LANE_EN rose: error 0x04, lane not yet alive", lane));
    end else begin
      expect_code(behind, RSP_WRITE_ACK, 0, $sformatf("lane %0d write right after LANE_EN rises", lane));
      check_reg(lane, 0, REG_SEED, 32'h0000_2bad);
      note($sformatf("lane %0d write right after LANE_EN rose: acknowledged, lane already alive", lane));
    end
    check_reg(lane, 0, REG_PEAK, 0);
    lane_clear(lane);
    configure_lane(lane);
    run_lane_clean(lane);
    wait_locked(4'b0001 << lane, 3 * period);
    wait_delivered(lane, 1, 4 * period);
  endtask

  // Lane 2 stopped at beats 0, 40 and 127 and with its tones half back, then every lane stopped in turn
  task automatic run_lane_disable();
    longint cut[LANES];
    real rate;
    logic [31:0] dropped;
    fft_drop_per_mille = 10;
    power_up(4'hf);
    wait_locked(4'hf, 3 * period);
    for (int lane = 0; lane < LANES; lane++)
      wait_delivered(lane, 1, 2 * period);
    check_peak(2, "before its disable");
    disable_lane(2, 0, -1);
    enable_lane(2);
    check_peak(2, "before its second disable");
    disable_lane(2, 40, -1);
    enable_lane(2);
    check_peak(2, "before its third disable");
    disable_lane(2, 127, -1);
    enable_lane(2);
    check_peak(2, "before its fourth disable");
    disable_lane(2, -1, 64, 96, 300);
    wait_symbols(2);
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(3);
    read_reg(0, 1, 8'h03, dropped);
    note($sformatf("DROPPED reads %08h, lane 2 expects %0d", dropped, dropped_expected[2]));
    if (dropped[23:16] != 8'(dropped_expected[2]) || dropped[31:24] != 0 || dropped[15:0] != 0)
      fail($sformatf("DROPPED %08h, expected %0d windows of lane 2", dropped, dropped_expected[2]));
    if (dmp_expect[2].size() != 0)
      fail($sformatf("lane 2: %0d windows owed to the demapper after its disable", dmp_expect[2].size()));
    note($sformatf("%0d windows of 128 beats, %0d beats in all", windows_total, smp_beats_total));
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window");
    rate = sustained_rate(4'b1011, cut);
    $display("FIGURE disable_other_lanes_msps %0.2f", rate);
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 2)
        check_statuses_due(lane, cut[lane]);
    if (rate < 125.0)
      fail($sformatf("lanes 0, 1 and 3 fell to %0.2f MS/s while lane 2 was disabled", rate));

    // the other lanes stop in turn while the demapper holds or refuses their last beats
    note("lane 3 stops with its last pair held at the demapper while lanes 0 and 1 stream");
    disable_lane(3, -1, 100, 127, 200);
    note("lane 0 stops with half of the demapper beats refused");
    dmp_drop_per_mille = 500;
    disable_lane(0, -1, 32);
    dmp_drop_per_mille = 0;
    note("lane 1 stops with its last pair held at the demapper");
    disable_lane(1, -1, 64, 127, 200);
    wait_cycles(200);
    read_reg(0, 1, 8'h03, dropped);
    note($sformatf("DROPPED reads %08h, lanes 0 to 3 expect %0d, %0d, %0d and %0d", dropped, dropped_expected[0],
                   dropped_expected[1], dropped_expected[2], dropped_expected[3]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (dropped[8 * lane +: 8] != 8'(dropped_expected[lane]))
        fail($sformatf("DROPPED %08h, lane %0d expects %0d", dropped, lane, dropped_expected[lane]));
      if (dmp_expect[lane].size() != 0)
        fail($sformatf("lane %0d: %0d windows owed to the demapper after its disable", lane, dmp_expect[lane].size()));
    end
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window");
  endtask

  // Lock decisions at shift 0, with LOCK.threshold at the peak energy on lanes 0 and 1 and one above it
  // on lanes 2 and 3. Each lane's symbol correlates to an odd value at one lag and to small values at
  // the others, so the least significant bit of that lag's correlation decides the lock.
  task automatic lock_at_peak();
    localparam int TRAINED = 301;
    localparam int SEARCH_UNSHIFTED = 32'h0000_C000;
    str_stream burst[LANES];
    str_search search[LANES];
    int peak_lag[LANES];
    int lock_word[LANES];
    bit locks[LANES];
    longint origin[LANES];
    logic [31:0] wanted[LANES];
    logic [31:0] value;
    host_request request;
    bit running;

    note("lock decisions at shift 0 with LOCK.threshold at the peak energy and one above it");
    for (int lane = 0; lane < LANES; lane++) begin
      afe_on[lane] = 0;
      signal[lane] = null;
    end
    pulse_reset(1, 1);
    wait_cycles(4);
    enable_lanes(4'hf);
    for (int lane = 0; lane < LANES; lane++)
      check_reg(lane, 0, REG_PEAK, 0);

    // build each symbol: the training sequence over TRAINED samples, delayed by the peak lag
    for (int lane = 0; lane < LANES; lane++) begin
      logic [CORE_SAMPLES-1:0] signs;
      int sign;
      status_t status;
      peak_lag[lane] = (8 + 5 * lane) % lags;
      sign = lane % 2 == 0 ? 1 : -1;
      locks[lane] = lane < 2;
      signs = training_signs(seed_of[lane]);
      burst[lane] = new();
      for (int i = 0; i < SYMBOL_SAMPLES; i++) begin
        int n;
        n = i - peak_lag[lane];
        burst[lane].push(n >= 0 && n < TRAINED ? (signs[n] ? -sign : sign) : 0);
      end
      search[lane] = new(lags, SEARCH_UNSHIFTED & 15, (SEARCH_UNSHIFTED >> 8) & 255);
      search[lane].run(burst[lane], 0, signs);
      if (search[lane].corr[peak_lag[lane]] != sign * TRAINED)
        fail($sformatf("bench: lane %0d symbol gives c(%0d) = %0d", lane, peak_lag[lane],
                       search[lane].corr[peak_lag[lane]]));
      for (int l = 0; l < lags; l++)
        if (l != peak_lag[lane] && (search[lane].corr[l] >= TRAINED - 1 || search[lane].corr[l] <= 1 - TRAINED))
          fail($sformatf("bench: lane %0d symbol gives c(%0d) = %0d next to its peak", lane, l,
                         search[lane].corr[l]));
      lock_word[lane] = search[lane].peak + (locks[lane] ? 0 : 1);
      status = '{default: 0};
      if (locks[lane]) begin
        status.state = STATE_LOCKED;
        status.prefix = search[lane].prefix;
        status.window = search[lane].window;
        status.start = search[lane].start;
      end else begin
        status.state = STATE_ACQUIRING;
      end
      wanted[lane] = pack_status(status);
      if (locks[lane])
        note($sformatf("lane %0d: c(%0d) = %0d, peak %0d, LOCK.threshold %0d, locks with P %0d s %0d w %0d", lane,
                       peak_lag[lane], search[lane].corr[peak_lag[lane]], search[lane].peak, lock_word[lane],
                       search[lane].prefix, search[lane].start, search[lane].window));
      else
        note($sformatf("lane %0d: c(%0d) = %0d, peak %0d, LOCK.threshold %0d, stays acquiring", lane,
                       peak_lag[lane], search[lane].corr[peak_lag[lane]], search[lane].peak, lock_word[lane]));
    end

    // configure and start every lane with its AFE quiet
    for (int lane = 0; lane < LANES; lane++) begin
      status_t acquiring;
      write_reg(lane, 0, REG_SEED, seed_of[lane]);
      write_reg(lane, 0, REG_SEARCH, SEARCH_UNSHIFTED);
      write_reg(lane, 0, REG_LOCK, lock_word[lane]);
      write_reg(lane, 0, REG_SYNC, period);
      acquiring = '{default: 0};
      acquiring.state = STATE_ACQUIRING;
      expect_status(lane, pack_status(acquiring), 32'h00C0_0000, -1);
      access(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 1, 0, request);
      expect_code(request, RSP_WRITE_ACK, 0, $sformatf("run lane %0d", lane));
    end

    // send the symbols, then let the AFEs fall quiet
    for (int lane = 0; lane < LANES; lane++) begin
      origin[lane] = emitted[lane];
      if (locks[lane])
        expect_status(lane, wanted[lane], '1, origin[lane] + CORE_SAMPLES + lags);
      ahead[lane] = burst[lane];
      ahead_used[lane] = 0;
      afe_on[lane] = 1;
    end
    do begin
      @(negedge clk_core);
      running = 0;
      for (int lane = 0; lane < LANES; lane++)
        running |= afe_on[lane];
    end while (running);
    wait_symbols(1);

    // check the decisions in STATUS and in the status packets
    for (int lane = 0; lane < LANES; lane++) begin
      read_reg(lane, 0, REG_STATUS, value);
      if (value !== wanted[lane])
        fail($sformatf("lane %0d: STATUS %08h after a peak %0d against LOCK.threshold %0d, expected %08h", lane,
                       value, search[lane].peak, lock_word[lane], wanted[lane]));
      check_statuses_due(lane, emitted[lane]);
      read_reg(lane, 0, REG_PEAK, value);
      if (value !== 32'(search[lane].peak))
        fail($sformatf("lane %0d: PEAK %0d after one symbol searched, expected its peak %0d", lane, value,
                       search[lane].peak));
      else
        note($sformatf("lane %0d: PEAK %0d after one symbol searched", lane, value));
    end
  endtask

  // Searches whose P, s and w turn on one step of energy. The chosen prefix's two best windows are
  // equal, where the lowest start must win, or differ by exactly 1 with the larger one first or last.
  // SEARCH.threshold puts the target either exactly on best(P) or one above best(P - 1), so that a
  // unit more in best(P - 1) or a unit less in best(P) moves P. Each lane's symbol is a few small
  // impulses, so that every c(l) is a small exact value at shift 0 and window sums differ by single
  // units.
  localparam int STEP_TIE = 0;
  localparam int STEP_FIRST = 1;
  localparam int STEP_LAST = 2;
  localparam int STEP_TRIES = 20000;

  // Sum of every window of one prefix, by start
  function automatic void window_sums(str_search search, int prefix, output longint sums[$]);
    sums.delete();
    for (int s = 0; s <= lags - prefix; s++) begin
      longint sum;
      sum = 0;
      for (int i = s; i < s + prefix; i++)
        sum += search.energy[i];
      sums.push_back(sum);
    end
  endfunction

  // The best window of the prefix, and the start of a runner-up one step below it (-1 if none)
  function automatic void best_two(str_search search, int prefix, output int winner, output int runner_up,
                                   output int ties);
    longint sums[$];
    longint best;
    window_sums(search, prefix, sums);
    best = -1;
    winner = 0;
    foreach (sums[s])
      if (sums[s] > best) begin
        best = sums[s];
        winner = s;
      end
    ties = 0;
    runner_up = -1;
    foreach (sums[s]) begin
      if (sums[s] == best)
        ties++;
      if (s != winner && (sums[s] == best || (sums[s] == best - 1 && runner_up < 0)))
        runner_up = s;
    end
  endfunction

  function automatic bit step_fits(str_search search, int prefix, int kind);
    int winner;
    int runner_up;
    int ties;
    best_two(search, prefix, winner, runner_up, ties);
    case (kind)
      STEP_TIE: return ties >= 2;
      STEP_FIRST: return ties == 1 && runner_up > winner;
      default: return ties == 1 && runner_up >= 0 && runner_up < winner;
    endcase
  endfunction

  // A SEARCH.threshold that makes the prefix the smallest P whose best(P) reaches the target, with the
  // target one above best(P - 1) or equal to best(P); -1 if none
  function automatic int threshold_for(str_search search, int prefix, bit above_shorter);
    for (int t = 0; t < 256; t++) begin
      longint target;
      target = (search.best[lags] * t) >>> 8;
      if (target > search.best[prefix] || (prefix > 8 && target <= search.best[prefix - 1]))
        continue;
      if (above_shorter ? target == search.best[prefix - 1] + 1 : target == search.best[prefix])
        return t;
    end
    return -1;
  endfunction

  // A burst of small impulses at the low edge, the high edge or inside the correlation span
  function automatic void impulse_burst(str_random random, logic [CORE_SAMPLES-1:0] signs, str_search search,
                                        ref int samples[SYMBOL_SAMPLES]);
    int count;
    for (int m = 0; m < SYMBOL_SAMPLES; m++)
      samples[m] = 0;
    count = random.range(3, 8);
    // draw one value a statement, because the order of two calls in one expression is the simulator's
    repeat (count) begin
      int region;
      int position;
      int size;
      region = random.range(0, 2);
      position = region == 0 ? random.range(0, lags - 1)
               : region == 1 ? random.range(CORE_SAMPLES, CORE_SAMPLES + lags - 2)
               : random.range(lags, CORE_SAMPLES - 1);
      size = random.range(1, 3);
      samples[position] += random.range(0, 1) == 1 ? size : -size;
    end
    for (int l = 0; l < lags; l++) begin
      int sum;
      sum = 0;
      for (int m = l; m < l + CORE_SAMPLES; m++)
        if (samples[m] != 0)
          sum += signs[m - l] ? -samples[m] : samples[m];
      search.corr[l] = sum;
    end
  endfunction

  task automatic search_steps();
    int step_prefix[$];
    int step_kind[$];
    bit step_above[$];
    string kind_name[3];
    str_random random;
    kind_name = '{"two equal best windows", "the first larger by 1", "the last larger by 1"};
    step_prefix = '{9, 9, 10, 18, 18, 9, 19, 18, 10, 19, 8, 12, 16, 17, 21, 23, 14, 11, 13, 20};
    step_kind = '{STEP_TIE, STEP_FIRST, STEP_FIRST, STEP_TIE, STEP_FIRST, STEP_LAST, STEP_TIE, STEP_LAST,
                  STEP_TIE, STEP_FIRST, STEP_FIRST, STEP_TIE, STEP_FIRST, STEP_TIE, STEP_FIRST, STEP_TIE,
                  STEP_LAST, STEP_FIRST, STEP_TIE, STEP_LAST};
    step_above = '{0, 0, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1};
    random = new(seed * 7919 + 4242);
    for (int round = 0; round < step_prefix.size() / LANES; round++) begin
      str_stream burst[LANES];
      str_search search[LANES];
      int search_value[LANES];
      logic [31:0] wanted[LANES];
      logic [31:0] value;
      host_request request;
      bit running;

      // find a symbol for each lane's case
      for (int lane = 0; lane < LANES; lane++) begin
        logic [CORE_SAMPLES-1:0] signs;
        int samples[SYMBOL_SAMPLES];
        int prefix;
        int kind;
        bit above;
        int threshold;
        int tries;
        int winner;
        int runner_up;
        int ties;
        longint sums[$];
        status_t status;
        prefix = step_prefix[LANES * round + lane];
        kind = step_kind[LANES * round + lane];
        above = step_above[LANES * round + lane];
        signs = training_signs(seed_of[lane]);
        threshold = -1;
        tries = 0;
        while (threshold < 0 && tries < STEP_TRIES) begin
          str_search trial;
          tries++;
          trial = new(lags, 0, 0);
          impulse_burst(random, signs, trial, samples);
          trial.select();
          if (trial.peak == 0 || !step_fits(trial, prefix, kind))
            continue;
          threshold = threshold_for(trial, prefix, above);
        end
        if (threshold < 0) begin
          fail($sformatf("bench: no symbol with P %0d and %s in %0d tries", prefix, kind_name[kind], tries));
          threshold = 0;
        end

        // the model's own correlation and search of the burst give the expected result
        burst[lane] = new();
        for (int m = 0; m < SYMBOL_SAMPLES; m++)
          burst[lane].push(samples[m]);
        search[lane] = new(lags, 0, threshold);
        search[lane].run(burst[lane], 0, signs);
        search_value[lane] = threshold << 8;
        if (search[lane].prefix != prefix || !step_fits(search[lane], prefix, kind)
            || search[lane].target != (above ? search[lane].best[prefix - 1] + 1 : search[lane].best[prefix]))
          fail($sformatf("bench: lane %0d symbol gives P %0d, not P %0d with %s", lane, search[lane].prefix,
                         prefix, kind_name[kind]));
        best_two(search[lane], prefix, winner, runner_up, ties);
        window_sums(search[lane], prefix, sums);
        note($sformatf("lane %0d: P %0d with %s: windows at s %0d and %0d sum to %0d and %0d, target %0d over best(%0d) %0d, threshold %0d, %0d tries",
                       lane, prefix, kind_name[kind], winner, runner_up, sums[winner],
                       sums[runner_up < 0 ? winner : runner_up], search[lane].target, prefix - 1,
                       prefix > 8 ? search[lane].best[prefix - 1] : -1, threshold, tries));
        status = '{default: 0};
        status.state = STATE_LOCKED;
        status.prefix = search[lane].prefix;
        status.window = search[lane].window;
        status.start = search[lane].start;
        wanted[lane] = pack_status(status);
      end

      // start every lane from reset with its AFE quiet, locking on the peak of its symbol
      for (int lane = 0; lane < LANES; lane++) begin
        afe_on[lane] = 0;
        signal[lane] = null;
      end
      pulse_reset(1, 1);
      wait_cycles(4);
      enable_lanes(4'hf);
      for (int lane = 0; lane < LANES; lane++) begin
        status_t acquiring;
        write_reg(lane, 0, REG_SEED, seed_of[lane]);
        write_reg(lane, 0, REG_SEARCH, search_value[lane]);
        write_reg(lane, 0, REG_LOCK, search[lane].peak);
        write_reg(lane, 0, REG_SYNC, period);
        acquiring = '{default: 0};
        acquiring.state = STATE_ACQUIRING;
        expect_status(lane, pack_status(acquiring), 32'h00C0_0000, -1);
        access(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 1, 0, request);
        expect_code(request, RSP_WRITE_ACK, 0, $sformatf("run lane %0d", lane));
      end

      // send the symbols, then let the AFEs fall quiet
      for (int lane = 0; lane < LANES; lane++) begin
        expect_status(lane, wanted[lane], '1, emitted[lane] + CORE_SAMPLES + lags);
        ahead[lane] = burst[lane];
        ahead_used[lane] = 0;
        afe_on[lane] = 1;
      end
      do begin
        @(negedge clk_core);
        running = 0;
        for (int lane = 0; lane < LANES; lane++)
          running |= afe_on[lane];
      end while (running);
      wait_symbols(1);

      // check P, s and w in STATUS and in the status packets, and the peak
      for (int lane = 0; lane < LANES; lane++) begin
        read_reg(lane, 0, REG_STATUS, value);
        if (value !== wanted[lane]) begin
          status_t seen;
          seen = unpack_status(value);
          fail($sformatf("lane %0d: STATUS %08h (state %0d P %0d s %0d w %0d) for P %0d with %s, expected P %0d s %0d w %0d",
                         lane, value, seen.state, seen.prefix, seen.start, seen.window,
                         step_prefix[LANES * round + lane], kind_name[step_kind[LANES * round + lane]],
                         search[lane].prefix, search[lane].start, search[lane].window));
        end else begin
          note($sformatf("lane %0d: locked with P %0d s %0d w %0d as the model chose", lane, search[lane].prefix,
                         search[lane].start, search[lane].window));
        end
        check_statuses_due(lane, emitted[lane]);
        check_reg(lane, 0, REG_PEAK, search[lane].peak);
      end
    end
  endtask

  // Searches on a weak channel at shift 1 and threshold 255, whose small lags decide P and s and whose
  // main lag moves to lag 0, a saturating shift, and a spread channel at a high threshold, then the
  // lock decisions at shift 0 after a core reset and the searches that turn on one step of energy
  task automatic run_search();
    longint cut[LANES];
    real rate;
    logic [3:0] shown;
    int spread[$];
    channel_taps[0] = '{4, 1};
    channel_delay[0] = 26;
    search_word[0] = 32'h0000_FF01;
    change_symbol[0] = 3 * period;
    change_delay[0] = 16;
    search_word[1] = 32'h0000_C008;
    change_symbol[1] = 3 * period;
    change_delay[1] = channel_delay[1] - 3;
    spread.push_back(600);
    for (int i = 1; i < lags; i++)
      spread.push_back(rng.next() % 2 ? 100 : -100);
    channel_taps[2] = spread;
    channel_delay[2] = 16;
    search_word[2] = 32'h0000_FF0A;
    search_word[3] = 32'h0000_6009;
    change_symbol[3] = 4 * period;
    change_delay[3] = channel_delay[3] + 4;
    power_up(4'hf);
    check_peak_past_lock(4'hf, 5 * period, shown);
    note($sformatf("lanes %b read PEAK after a symbol after the lock whose peak differs from the lock's", shown));
    if (shown == 0)
      fail("bench: no lane read PEAK after a symbol after its lock whose peak differs from the lock's");
    wait_locked(4'hf, 4 * period);
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d: locked with P %0d s %0d w %0d", lane, status_now[lane].prefix,
                     status_now[lane].start, status_now[lane].window));
    if (status_now[2].prefix < 22)
      fail($sformatf("bench: lane 2 locked with P %0d, not a spread window", status_now[2].prefix));
    for (int lane = 0; lane < LANES; lane++)
      check_peak(lane, "after its lock");
    wait_symbols(5 * period);
    for (int lane = 0; lane < LANES; lane++)
      check_peak(lane, "after its later syncs");
    if (status_now[0].start != 0)
      fail($sformatf("bench: lane 0 moved to s %0d, not to lag 0", status_now[0].start));
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(3);
    rate = sustained_rate(4'hf, cut);
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    if (tap_versions[0].size() < 2 || tap_versions[1].size() < 2 || tap_versions[3].size() < 2)
      fail("the window start of lane 0, 1 or 3 never moved while locked");
    if (rate < 125.0)
      fail($sformatf("sustained rate %0.2f MS/s is below 125", rate));
    moved_after_search();
    lock_at_peak();
    search_steps();
  endtask

  // ID of release 1.4, and EVENTS.moved of each lane: set by its realignments since its reset, then
  // cleared by a write of 1 to bit 3
  task automatic moved_after_search();
    logic [31:0] epoch_word;
    logic [31:0] events;
    int moved_lanes;
    check_reg(0, 1, 8'h00, 32'h5354_0102);
    moved_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_reg(lane, 0, REG_EPOCH, epoch_word);
      read_reg(lane, 0, REG_EVENTS, events);
      note($sformatf("lane %0d: EPOCH %0d, EVENTS %08h", lane, epoch_word[7:0], events));
      if (events[EVENT_MOVED] !== (epoch_word[7:0] != 0))
        fail($sformatf("lane %0d: EVENTS.moved reads %b at epoch %0d", lane, events[EVENT_MOVED], epoch_word[7:0]));
      if (epoch_word[7:0] != 0)
        moved_lanes++;
      write_reg(lane, 0, REG_EVENTS, 32'h8);
      check_reg(lane, 0, REG_EVENTS, 0, 32'h8);
    end
    if (moved_lanes == 0)
      fail("bench: no lane realigned before EVENTS.moved was read");
  endtask

  // fft_smp_ready low for 3, 5, 50 and 200 cycles at beats 0, 64 and 127 of lane 3's windows,
  // and for 6 cycles at each of the last eight beats of every lane's windows, then the stall
  // patterns of the lane bench on lane 3 alone
  task automatic stall_window(int lane, int beat, int cycles);
    longint limit;
    hold_lane = lane;
    hold_beat = beat;
    limit = cycle + 4 * SYMBOL_SAMPLES;
    while (!hold_active && cycle < limit)
      @(negedge clk_core);
    if (!hold_active) begin
      fail($sformatf("lane %0d sent no window to stall at beat %0d", lane, beat));
      hold_lane = -1;
      return;
    end
    wait_cycles(cycles);
    hold_release = 1;
    @(negedge clk_core);
  endtask

  task automatic run_fft_stalls();
    longint cut[LANES];
    real rate;
    int lengths[$];
    int beats[$];
    overrun_allowed = 1;
    fft_drop_per_mille = 20;
    power_up(4'hf);
    wait_locked(4'hf, 3 * period);
    for (int lane = 0; lane < LANES; lane++)
      wait_delivered(lane, 1, 2 * period);
    note($sformatf("lane 3 window start %0d", status_now[3].window));
    lengths = '{3, 5, 50, 200};
    beats = '{0, 64, 127};
    foreach (lengths[i])
      foreach (beats[j]) begin
        note($sformatf("fft_smp_ready low for %0d cycles at beat %0d of lane 3", lengths[i], beats[j]));
        stall_window(3, beats[j], lengths[i]);
      end
    for (int lane = 0; lane < LANES; lane++)
      for (int beat = 120; beat < WINDOW_BEATS; beat++) begin
        note($sformatf("fft_smp_ready low for 6 cycles at beat %0d of lane %0d", beat, lane));
        stall_window(lane, beat, 6);
      end
    wait_symbols(2 * period);
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(3);
    for (int lane = 0; lane < LANES; lane++)
      while (dmp_expect[lane].size() > 0 && dmp_expect[lane][0].optional
             && cycle - dmp_expect[lane][0].sent_cycle > 3000) begin
        drop_optional(lane, dmp_expect[lane][0]);
        void'(dmp_expect[lane].pop_front());
      end
    note($sformatf("%0d windows of 128 beats, %0d beats in all, %0d overrun", windows_total, smp_beats_total,
                   overruns_seen[0] + overruns_seen[1] + overruns_seen[2] + overruns_seen[3]));
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window");
    rate = sustained_rate(4'hf, cut);
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    if (rate < 125.0)
      fail($sformatf("windows that did not overrun came out at %0.2f MS/s", rate));
    stall_patterns(3);
  endtask

  // The win_ready stalls of the lane bench, made at the top on lane 3 alone after a core reset:
  // fft_smp_ready is held low for 384 cycles at the first beat of a window, then for 3 to 2,000
  // cycles at beat 0, 64 or 127 of it. The window and those queued behind it wait in the delay line
  // up to and past their overwrite, and with no other lane waiting the lane's next window is
  // granted as soon as the one before has ended.
  localparam int STALL_LEAD = 384;

  // Whether a window of the lane beyond the one on the bus is complete, so that the two go back to back
  function automatic bit backlog_of(int lane);
    return framer[lane] != null && framer[lane].windows.size() >= next_window[lane] + 2
           && framer[lane].windows[next_window[lane] + 1].first + CORE_SAMPLES <= emitted[lane];
  endfunction

  // Loss of timing after a stall: run cleared, EVENTS.loss set, a status packet with state idle. Windows
  // read back to back starve the write buffer, but a single window's reads never fill it, since every
  // window of normal operation is read in one burst.
  task automatic stall_loss(int lane, int logged, bit backlog, output bit lost);
    logic [31:0] value;
    status_t idle;
    bit idle_seen;
    read_reg(lane, 0, REG_EVENTS, value);
    lost = value[EVENT_LOSS];
    if (!lost)
      return;
    note($sformatf("lane %0d lost timing after the stall", lane));
    if (!backlog)
      fail($sformatf("lane %0d lost timing with no second window waiting behind the stalled one", lane));
    model_frozen[lane] = 1;
    lane_open[lane] = 0;
    close_time[lane] = $realtime;
    idle = status_now[lane];
    idle.state = STATE_IDLE;
    expect_status(lane, pack_status(idle), 32'h00C0_0000, -1);
    check_reg(lane, 0, REG_CTRL, 0, 32'h1);
    check_reg(lane, 0, REG_STATUS, 0, 32'h00C0_0000);
    idle_seen = 0;
    for (int i = logged; i < status_log[lane].size(); i++)
      if (unpack_status(status_log[lane][i]).state == STATE_IDLE)
        idle_seen = 1;
    if (!idle_seen)
      fail($sformatf("lane %0d: no status packet with state idle after its loss of timing", lane));
    write_reg(lane, 0, REG_EVENTS, 32'h1 << EVENT_LOSS);
  endtask

  // CTRL.run set again just ahead of a sync symbol with the AFE running; the first window tells where
  // the lane locked
  task automatic restart_live(int lane);
    host_request request;
    status_t acquiring;
    longint target;
    longint low;
    int q;
    framer[lane] = null;
    q = (int'((emitted[lane] - signal_start[lane]) / SYMBOL_SAMPLES) / period + 1) * period;
    target = signal_start[lane] + signal[lane].core_start(q) + channel_delay[lane] - 36;
    while (target < emitted[lane] + 100) begin
      q += period;
      target = signal_start[lane] + signal[lane].core_start(q) + channel_delay[lane] - 36;
    end
    while (emitted[lane] < target)
      @(negedge clk_core);
    begin_session(lane);
    acquiring = status_now[lane];
    acquiring.state = STATE_ACQUIRING;
    expect_status(lane, pack_status(acquiring), 32'h00C0_0000, -1);
    low = emitted[lane];
    access(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 1, 0, request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("run lane %0d again", lane));
    start_live(lane, low - 16, emitted[lane] + 16);
  endtask

  task automatic stall_patterns(int lane);
    int lengths[$];
    int beats[$];
    int dropped_before;
    int overruns_before;
    int losses;
    longint cut[LANES];
    logic [31:0] value;
    real rate;
    note($sformatf("core reset, then lane %0d alone for the stall patterns of the lane bench", lane));
    for (int other = 0; other < LANES; other++)
      afe_on[other] = 0;
    pulse_reset(1, 1);
    wait_cycles(4);
    windows_total = 0;
    smp_beats_total = 0;
    smp_beat = 0;
    dropped_before = dropped_expected[lane];
    overruns_before = overruns_seen[lane];
    losses = 0;
    bring_up(4'(1 << lane));
    wait_locked(4'(1 << lane), 3 * period);
    wait_delivered(lane, 2, 2 * period);
    note($sformatf("lane %0d window start %0d", lane, status_now[lane].window));
    if (status_now[lane].window % 4 == 0)
      fail($sformatf("bench: lane %0d window start %0d is a multiple of 4", lane, status_now[lane].window));
    lengths = '{3, 5, 50, 200, 2000};
    beats = '{0, 64, 127};
    foreach (lengths[i])
      foreach (beats[j]) begin
        int logged;
        bit backlog;
        bit lost;
        logged = status_log[lane].size();
        note($sformatf("fft_smp_ready low for %0d cycles at beat 0 and %0d more at beat %0d of lane %0d",
                       STALL_LEAD, lengths[i], beats[j], lane));
        if (beats[j] == 0) begin
          stall_window(lane, 0, STALL_LEAD + lengths[i]);
        end else begin
          stall_window(lane, 0, STALL_LEAD);
          stall_window(lane, beats[j], lengths[i]);
        end
        backlog = backlog_of(lane);
        wait_symbols(lengths[i] >= 2000 ? 6 : 2);
        stall_loss(lane, logged, backlog, lost);
        if (lost) begin
          losses++;
          restart_live(lane);
          wait_locked(4'(1 << lane), 3 * period);
          wait_delivered(lane, 1, 2 * period);
        end
      end
    wait_symbols(2 * period);
    for (int other = 0; other < LANES; other++)
      cut[other] = emitted[other];
    wait_symbols(3);

    // settle windows that may have gone either way, then count the dropped ones
    while (dmp_expect[lane].size() > 0 && dmp_expect[lane][0].optional
           && cycle - dmp_expect[lane][0].sent_cycle > 3000) begin
      drop_optional(lane, dmp_expect[lane][0]);
      void'(dmp_expect[lane].pop_front());
    end
    read_reg(0, 1, 8'h03, value);
    note($sformatf("DROPPED reads %08h; lane %0d expects %0d, %0d of them with overwritten samples; %0d losses of timing",
                   value, lane, dropped_expected[lane] - dropped_before, overruns_seen[lane] - overruns_before,
                   losses));
    for (int other = 0; other < LANES; other++)
      if (value[8 * other +: 8] != (other == lane ? 8'(dropped_expected[lane] - dropped_before) : 8'd0))
        fail($sformatf("DROPPED %08h, expected %0d windows of lane %0d and none of the others", value,
                       dropped_expected[lane] - dropped_before, lane));
    if (overruns_seen[lane] == overruns_before)
      fail($sformatf("the stalls overran no window of lane %0d", lane));
    read_reg(lane, 0, REG_EVENTS, value);
    if (value[EVENT_OVERRUN] !== 1'b1 || value[EVENT_LOSS] !== 1'b0)
      fail($sformatf("lane %0d: EVENTS %08h after %0d dropped windows and no loss of timing since the last", lane,
                     value, dropped_expected[lane] - dropped_before));
    note($sformatf("%0d windows of 128 beats, %0d beats in all", windows_total, smp_beats_total));
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window");
    rate = sustained_rate(4'(1 << lane), cut);
    check_statuses_due(lane, cut[lane]);
    if (rate < 125.0)
      fail($sformatf("lane %0d: windows that did not overrun came out at %0.2f MS/s", lane, rate));
  endtask

  // rst_core_n alone at its minimum length in a burst of lane 2
  task automatic run_core_reset();
    host_request first;
    longint limit;
    logic [31:0] value;
    power_up(4'hf);
    wait_locked(4'hf, 3 * period);
    for (int lane = 0; lane < LANES; lane++)
      wait_delivered(lane, 1, 2 * period);
    check_peak(2, "before rst_core_n");
    limit = cycle + 4 * SYMBOL_SAMPLES;
    while (!(burst_checked && burst_lane == 2 && smp_beat >= 60) && cycle < limit)
      @(negedge clk_core);
    if (cycle >= limit)
      fail("lane 2 sent no window");
    note("lane 2 is in mid-burst");
    pulse_reset(1, 0);
    first = send(OP_READ_REG, 2, 0, REG_SEED);
    for (int lane = 0; lane < LANES; lane++)
      afe_on[lane] = 0;
    finish_request(first);
    expect_code(first, RSP_ERROR, ERR_LANE_OFF, "lane 2 access in the first cycle after rst_core_n");
    check_reg(0, 1, 8'h00, TOP_ID_VALUE);
    check_reg(0, 1, 8'h01, 0);
    check_reg(0, 1, 8'h02, 0);
    check_reg(0, 1, 8'h03, 0);
    if (smp_beat != 0)
      fail("the FFT framing was not reset");
    windows_total = 0;
    smp_beats_total = 0;
    peak_behind_enable(4'b0101, 2);
    limit = cycle + 200;
    do begin
      read_reg(0, 1, 8'h02, value);
    end while (value[7:4] != 4'b0101 && cycle < limit);
    check_reg(0, 0, REG_PEAK, 0);
    check_reg(2, 0, REG_PEAK, 0);
    bring_up(4'b0101);
    wait_locked(4'b0101, 3 * period);
    wait_delivered(0, 3, 3 * period);
    wait_delivered(2, 3, 3 * period);
    if (smp_beats_total - smp_beat != windows_total * WINDOW_BEATS)
      fail("the FFT saw a partial window after the reset");
    note($sformatf("%0d whole windows after the reset", windows_total));
  endtask

  // rst_smp_n alone at its minimum length: every running lane loses timing and starts again
  task automatic run_smp_reset();
    host_request first;
    logic [31:0] value;
    longint cut[LANES];
    longint latency;
    power_up(4'hf);
    wait_locked(4'hf, 3 * period);
    for (int lane = 0; lane < LANES; lane++)
      wait_delivered(lane, 1, 2 * period);
    for (int lane = 0; lane < LANES; lane++) begin
      status_t idle;
      idle = status_now[lane];
      idle.state = STATE_IDLE;
      expect_status(lane, pack_status(idle), 32'h00C0_0000, emitted[lane]);
    end
    fork
      pulse_reset(0, 1);
      begin
        // the model stops with the reset, and a window may still start while the lanes see it
        wait (!rst_smp_n);
        for (int lane = 0; lane < LANES; lane++)
          model_frozen[lane] = 1;
        #(8.0 * core_period_ns);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_open[lane] = 0;
          close_time[lane] = $realtime;
        end
      end
    join
    first = send(OP_READ_REG, 1, 0, REG_SEED);
    finish_request(first);
    expect_code(first, RSP_READ_DATA, 0, "lane 1 read in the first cycle after rst_smp_n");
    if (first.done && first.data.size() == 1 && first.data[0] != seed_of[1])
      fail($sformatf("lane 1 SEED reads %08h after rst_smp_n, expected %08h", first.data[0], seed_of[1]));
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      check_reg(lane, 0, REG_CTRL, 0, 32'h1);
      check_reg(lane, 0, REG_EVENTS, 32'h1, 32'h1);
      write_reg(lane, 0, REG_EVENTS, 32'h7);
      check_reg(lane, 0, REG_EVENTS, 32'h0, 32'h1);
    end
    for (int lane = 0; lane < LANES; lane++)
      framer[lane] = null;
    // restart each lane just ahead of a sync symbol of its signal, as the host would
    for (int lane = 0; lane < LANES; lane++)
      restart_live(lane);
    wait_locked(4'hf, 20 * period);
    wait_symbols(2 * period);
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(3);
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    void'(sustained_rate(4'hf, cut));
    for (int lane = 0; lane < LANES; lane++) begin
      int expected;
      int good;
      tally(lane, cut[lane], expected, good);
      if (expected == 0 || good != expected)
        fail($sformatf("lane %0d: %0d of %0d windows after the restart came out right", lane, good, expected));
    end
    stop_requests();
  endtask

  // CTRL.run written 0 to a lane whose complete window waits for the bus behind a window of another
  // lane, held at beat STOP_HOLD_BEAT with fft_smp_ready low. Ready rises STOP_LEAD cycles after the
  // write's payload word is taken. The held window's last beat then frees the bus so that the waiting
  // window could be granted in the cycle in which the stop empties the lane's window queue, since the
  // design stops timing 6 cycles after the payload word. One cycle less lets the grant come before the
  // stop, and one more lets it come after. A window granted before the stop goes out whole; none may
  // follow once the stop has emptied the queue, and no window that was never overwritten is flagged,
  // dropped or counted (Loss of timing, Window overrun).
  localparam int STOP_HOLD_BEAT = 125;
  localparam int STOP_LEAD = 4;

  // samples after a window's last one by which its request has surely risen
  localparam int REQUEST_MARGIN = 48;

  // First sample of the lane's next window, complete or due in the symbol in progress; -1 if none
  function automatic longint waiting_window(int lane);
    if (framer[lane] == null || model_frozen[lane] || !lane_open[lane] || framer[lane].state != STATE_LOCKED)
      return -1;
    if (next_window[lane] < framer[lane].windows.size())
      return framer[lane].windows[next_window[lane]].first;
    if ((framer[lane].symbol_in_frame + 1) % period == 0)
      return -1;
    return framer[lane].boundary + framer[lane].window;
  endfunction

  // Another lane, not the one on the bus, whose next window is complete or due no later than the
  // lane's, give or take 16 samples, so that the arbiter may grant it first; -1 if none
  function automatic int rival_of(int lane, int held, longint first);
    longint mine;
    mine = first + CORE_SAMPLES - emitted[lane];
    for (int other = 0; other < LANES; other++) begin
      longint theirs;
      if (other == lane || other == held)
        continue;
      theirs = waiting_window(other);
      if (theirs >= 0 && theirs + CORE_SAMPLES - emitted[other] < mine + 16)
        return other;
    end
    return -1;
  endfunction

  // Whether the window on the bus can be held for the lane's window: the lane's window is first in
  // line, complete soon after the hold begins, and far from its overwrite when it could go
  function automatic bit hold_fits(int lane, longint first);
    longint at_hold;
    if (first < 0 || !burst_checked || burst_lane < 0 || burst_lane == lane || smp_beat > STOP_HOLD_BEAT - 8)
      return 0;
    at_hold = emitted[lane] + STOP_HOLD_BEAT - smp_beat;
    return first + CORE_SAMPLES + REQUEST_MARGIN - at_hold <= 250 && at_hold - (first + CORE_SAMPLES) <= 200
           && rival_of(lane, burst_lane, first) < 0;
  endfunction

  task automatic stop_waiting_window(int lane, int lead);
    host_request request;
    status_t idle;
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    logic [31:0] events;
    longint first;
    longint limit;
    longint release_cycle;
    int held;
    int sent_before;
    int taken_before;
    bit ready;

    // start from a clear overrun flag, and note DROPPED
    write_reg(lane, 0, REG_EVENTS, 32'h1 << EVENT_OVERRUN);
    read_reg(0, 1, TOP_DROPPED, dropped_before);

    // hold another lane's window while the lane's own is complete and first in line
    ready = 0;
    held = -1;
    first = -1;
    limit = cycle + 4 * period * SYMBOL_SAMPLES;
    while (!ready && cycle < limit) begin
      @(negedge clk_core);
      first = waiting_window(lane);
      if (hold_lane >= 0 || hold_active || !hold_fits(lane, first))
        continue;
      held = burst_lane;
      hold_lane = held;
      hold_beat = STOP_HOLD_BEAT;
      while (!hold_active && cycle < limit)
        @(negedge clk_core);
      while (cycle < limit && (next_window[lane] >= framer[lane].windows.size()
                               || emitted[lane] < first + CORE_SAMPLES + REQUEST_MARGIN))
        @(negedge clk_core);
      ready = hold_active && next_window[lane] < framer[lane].windows.size()
              && framer[lane].windows[next_window[lane]].first == first && rival_of(lane, held, first) < 0;
      if (!ready) begin
        note($sformatf("lane %0d: its window at sample %0d is not first in line, a later one is taken", lane, first));
        hold_release = 1;
        @(negedge clk_core);
      end
    end
    if (!ready) begin
      fail($sformatf("bench: lane %0d had no waiting window behind another lane's to stop at", lane));
      hold_release = 1;
      return;
    end

    // stop timing, and let the held window end STOP_LEAD cycles after the payload word
    sent_before = windows_sent[lane];
    model_frozen[lane] = 1;
    idle = status_now[lane];
    idle.state = STATE_IDLE;
    expect_status(lane, pack_status(idle), 32'h00C0_0000, -1);
    note($sformatf("lane %0d: CTRL.run written 0 with its window at sample %0d waiting behind lane %0d's, held at beat %0d; fft_smp_ready rises %0d cycles after the payload word",
                   lane, first, held, STOP_HOLD_BEAT, lead));
    if (pkt_words.size() != 0)
      fail("bench: request words still queued ahead of the CTRL write");
    taken_before = words_taken;
    request = send(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 0);
    limit = cycle + 100;
    while (words_taken < taken_before + 2 && cycle < limit)
      @(negedge clk_core);
    if (words_taken < taken_before + 2)
      fail("bench: the CTRL write's payload word was not taken");
    release_cycle = word_taken_cycle + lead;
    while (cycle < release_cycle - 1)
      @(negedge clk_core);
    hold_release = 1;
    finish_request(request);
    expect_code(request, RSP_WRITE_ACK, 0, $sformatf("CTRL.run 0 to lane %0d", lane));

    // a window granted before the stop has started by now, and its tones are back later
    wait_cycles(300);
    lane_open[lane] = 0;
    close_time[lane] = $realtime;
    wait_cycles(700);

    if (windows_sent[lane] - sent_before > 1)
      fail($sformatf("lane %0d: %0d windows sent after CTRL.run 0", lane, windows_sent[lane] - sent_before));
    else if (windows_sent[lane] > sent_before)
      note($sformatf("lane %0d: its window at sample %0d went out as the stop came", lane, first));
    else
      note($sformatf("lane %0d: no window went out after the stop", lane));

    // count a window that never came out as dropped, so that the lane's later windows are judged alone
    while (dmp_expect[lane].size() > 0) begin
      expected_window gone;
      gone = dmp_expect[lane].pop_front();
      fail($sformatf("lane %0d: window at sample %0d, sent as CTRL.run 0 came and never overwritten, did not come out at the demapper",
                     lane, gone.first));
      dropped_expected[lane]++;
      window_dropped_by_key[lane][gone.key] = 1;
    end
    read_reg(0, 1, TOP_DROPPED, dropped);
    if (dropped[8 * lane +: 8] != dropped_before[8 * lane +: 8])
      fail($sformatf("lane %0d: DROPPED %08h counts %0d more windows of the lane after CTRL.run 0, none of them overwritten",
                     lane, dropped, 8'(dropped[8 * lane +: 8] - dropped_before[8 * lane +: 8])));
    read_reg(lane, 0, REG_EVENTS, events);
    if (events[EVENT_OVERRUN] !== 1'b0 || events[EVENT_LOSS] !== 1'b0)
      fail($sformatf("lane %0d: EVENTS %08h after CTRL.run 0, with no window overwritten and no loss of timing", lane, events));
    check_reg(lane, 0, REG_CTRL, 0, 32'h1);
    check_reg(lane, 0, REG_STATUS, 0, 32'h00C0_0000);
  endtask

  // Each lane stopped in turn with the others streaming and started again, at the lead that meets the
  // stop, then two lanes with the grant one cycle before and one cycle after it
  task automatic stop_requests();
    int stop_lanes[$];
    int stop_leads[$];
    longint cut[LANES];
    real rate;

    // Pause the AFEs of lanes 1 to 3 for a quarter, a half and three quarters of a symbol. The lanes'
    // windows then complete one after another, and each can be first in line for the bus.
    note("lanes 1 to 3: AFE paused for 136, 272 and 408 samples");
    for (int lane = 1; lane < LANES; lane++)
      afe_on[lane] = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      repeat (SYMBOL_SAMPLES / LANES)
        @(posedge clk_smp);
      afe_on[lane] = 1;
    end
    wait_symbols(1);

    // the last lane stopped stays stopped
    stop_lanes = '{0, 1, 2, 3, 0, 1};
    stop_leads = '{STOP_LEAD, STOP_LEAD, STOP_LEAD, STOP_LEAD, STOP_LEAD - 1, STOP_LEAD + 1};
    foreach (stop_lanes[i]) begin
      stop_waiting_window(stop_lanes[i], stop_leads[i]);
      if (i == stop_lanes.size() - 1)
        break;
      restart_live(stop_lanes[i]);
      wait_locked(4'(1 << stop_lanes[i]), 3 * period);
      wait_delivered(stop_lanes[i], 1, 2 * period);
    end
    for (int lane = 0; lane < LANES; lane++)
      cut[lane] = emitted[lane];
    wait_symbols(3);
    for (int lane = 0; lane < LANES; lane++)
      check_statuses_due(lane, cut[lane]);
    rate = sustained_rate(4'b1101, cut);
    if (rate < 125.0)
      fail($sformatf("lanes 0, 2 and 3 came out at %0.2f MS/s after the stops and restarts", rate));
  endtask

  // A long FFT stall at beat 64 of a window, then the windows queued behind it back to back. Their reads
  // starve the write buffer, so the lane either loses timing or keeps sending the right samples
  // (Loss of timing, Requests that meet).
  task automatic flood_after_stall(int lane);
    localparam int RELEASE_SAMPLES = 2100;
    logic [31:0] value;
    longint held_first;
    longint limit;
    int logged;
    bit idle_seen;
    overrun_allowed = 1;
    hold_lane = lane;
    hold_beat = 64;
    limit = cycle + 4 * SYMBOL_SAMPLES;
    while (!hold_active && cycle < limit)
      @(negedge clk_core);
    if (!hold_active) begin
      fail($sformatf("lane %0d sent no window to stall", lane));
      hold_lane = -1;
      return;
    end
    logged = status_log[lane].size();
    held_first = burst_first;
    note($sformatf("lane %0d: fft_smp_ready held low at beat 64 of its window at sample %0d", lane, held_first));

    // Release before the held beats are overwritten a second time, because the beat checks follow
    // only the ring's next turn. Two or three windows wait by then.
    while (emitted[lane] < held_first + RELEASE_SAMPLES)
      @(negedge clk_core);
    hold_release = 1;
    note($sformatf("lane %0d: fft_smp_ready released at sample %0d, its queued windows go back to back", lane,
                   emitted[lane]));
    wait_symbols(1);
    read_reg(lane, 0, REG_EVENTS, value);

    // loss of timing: run cleared, state idle, a status packet, no window after the one granted
    if (value[0]) begin
      note($sformatf("lane %0d lost timing after the stall", lane));
      model_frozen[lane] = 1;
      lane_open[lane] = 0;
      close_time[lane] = $realtime;
      check_reg(lane, 0, REG_CTRL, 0, 32'h1);
      check_reg(lane, 0, REG_STATUS, 0, 32'h00C0_0000);
      idle_seen = 0;
      for (int i = logged; i < status_log[lane].size(); i++)
        if (unpack_status(status_log[lane][i]).state == STATE_IDLE)
          idle_seen = 1;
      if (!idle_seen)
        fail($sformatf("lane %0d: no status packet with state idle after its loss of timing", lane));
      wait_symbols(1);
    end else begin
      // timing kept: the windows after the stall hold the right samples
      note($sformatf("lane %0d kept timing through the stall", lane));
      wait_delivered(lane, 2, 3 * period);
    end
    overrun_allowed = 0;
  endtask

  // Both resets at minimum length from a random state, then one lane through its first windows
  task automatic run_reset_random();
    logic [31:0] value;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    wait_cycles(3 + int'(rng.next() % 5));
    pulse_reset(1, 1);
    wait_cycles(2);
    bring_up(4'b0010);
    wait_locked(4'b0010, 3 * period);
    wait_delivered(1, 2, 3 * period);
    flood_after_stall(1);
    afe_on[1] = 0;
    pulse_reset(1, 1);
    check_reg(0, 1, 8'h02, 0);
    bring_up(4'b1000);
    wait_locked(4'b1000, 3 * period);
    wait_delivered(3, 2, 3 * period);
  endtask

  // Register map, error codes and accesses to a disabled lane
  task automatic run_registers();
    host_request request;
    host_request behind;
    logic [31:0] value;
    longint limit;
    pkt_out_drop_per_mille = 300;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    wait_cycles(4);
    pulse_reset(1, 1);
    check_reg(0, 1, 8'h00, TOP_ID_VALUE);
    check_reg(0, 1, 8'h01, 0);
    check_reg(0, 1, 8'h02, 0);
    check_reg(0, 1, 8'h03, 0);
    expect_error(OP_WRITE_REG, 0, 1, 8'h00, 0, ERR_ACCESS, "write to ID");
    expect_error(OP_WRITE_REG, 0, 1, 8'h02, 0, ERR_ACCESS, "write to LANE_STATE");
    expect_error(OP_WRITE_REG, 0, 1, 8'h03, 0, ERR_ACCESS, "write to DROPPED");
    expect_error(OP_READ_REG, 0, 1, 8'h04, 0, ERR_ACCESS, "read of top address 0x04");
    expect_error(OP_READ_REG, 0, 1, 8'hff, 0, ERR_ACCESS, "read of top address 0xff");
    expect_error(4'h0, 0, 1, 8'h00, 0, ERR_ACCESS, "operation 0x0");
    expect_error(4'h7, 0, 1, 8'h01, 0, ERR_ACCESS, "operation 0x7");
    expect_error(OP_READ_TAP, 0, 1, 8'h00, 0, ERR_ACCESS, "tap read with the top bit");
    note("DR-8: every kind of access to lane 2 while it is disabled");
    expect_error(OP_WRITE_REG, 2, 0, REG_SEED, 0, ERR_LANE_OFF, "write to disabled lane 2");
    expect_error(OP_READ_REG, 2, 0, REG_STATUS, 0, ERR_LANE_OFF, "read of disabled lane 2");
    expect_error(OP_WRITE_TAP, 2, 0, 8'd17, 0, ERR_LANE_OFF, "tap write to disabled lane 2");
    expect_error(OP_READ_TAP, 2, 0, 8'd17, 0, ERR_LANE_OFF, "tap read of disabled lane 2");
    write_reg(0, 1, 8'h01, 32'h0000_0001);
    check_reg(0, 1, 8'h01, 32'h0000_0001);
    expect_error(OP_READ_REG, 2, 0, REG_SEED, 0, ERR_LANE_OFF, "read of lane 2 with only lane 0 enabled");
    note("DR-8: a lane 2 access in the first cycle after LANE_EN[2] rises");
    request = send(OP_WRITE_REG, 0, 1, 8'h01, 0, 32'h0000_0005);
    behind = send(OP_READ_REG, 2, 0, REG_SEED);
    finish_request(request);
    expect_code(request, RSP_WRITE_ACK, 0, "set LANE_EN[2]");
    finish_request(behind);
    if (behind.done && code_of(behind) == RSP_ERROR) begin
      expect_code(behind, RSP_ERROR, ERR_LANE_OFF, "lane 2 read right after LANE_EN rises");
      note("lane 2 read right after LANE_EN rose: error 0x04, lane not yet alive");
    end else begin
      note("lane 2 read right after LANE_EN rose: answered, lane already alive");
      expect_code(behind, RSP_READ_DATA, 0, "lane 2 read right after LANE_EN rises");
      if (behind.done && behind.data[0] != 32'h0000_0001)
        fail($sformatf("lane 2 SEED reads %08h right after enable", behind.data[0]));
    end
    limit = cycle + 200;
    do begin
      read_reg(0, 1, 8'h02, value);
    end while (value[7:0] != 8'h55 && cycle < limit);
    if (value[7:0] != 8'h55)
      fail($sformatf("LANE_STATE %08h after enabling lanes 0 and 2", value));
    note("lane registers: reset values, masks and read-only addresses");
    for (int addr = REG_CTRL; addr <= REG_PEAK; addr++) begin
      logic [31:0] wanted;
      case (addr)
        REG_SEED: wanted = RESET_SEED;
        REG_SEARCH: wanted = RESET_SEARCH;
        REG_LOCK: wanted = RESET_LOCK;
        REG_SYNC: wanted = RESET_SYNC;
        default: wanted = 0;
      endcase
      check_reg(2, 0, addr, wanted, str_lane_regs::mask(addr));
    end

    // only the fields are checked, because the specification leaves other read bits open
    write_reg(2, 0, REG_SEED, 32'hffff_ffff);
    check_reg(2, 0, REG_SEED, 32'h0000_7fff, str_lane_regs::mask(REG_SEED));
    write_reg(2, 0, REG_SEARCH, 32'hffff_ffff);
    check_reg(2, 0, REG_SEARCH, 32'h0000_ff0f, str_lane_regs::mask(REG_SEARCH));
    write_reg(2, 0, REG_LOCK, 32'hffff_ffff);
    check_reg(2, 0, REG_LOCK, 32'h0003_ffff, str_lane_regs::mask(REG_LOCK));
    write_reg(2, 0, REG_SYNC, 32'h0000_0123);
    check_reg(2, 0, REG_SYNC, 32'h0000_0023, str_lane_regs::mask(REG_SYNC));
    write_reg(2, 0, REG_SEED, 32'h0000_4321);
    check_reg(2, 0, REG_SEED, 32'h0000_4321, str_lane_regs::mask(REG_SEED));
    write_reg(2, 0, REG_EVENTS, 32'h0000_0007);
    check_reg(2, 0, REG_EVENTS, 0, str_lane_regs::mask(REG_EVENTS));
    expect_error(OP_WRITE_REG, 2, 0, REG_STATUS, 0, ERR_ACCESS, "write to STATUS");
    expect_error(OP_WRITE_REG, 2, 0, REG_EPOCH, 0, ERR_ACCESS, "write to EPOCH");
    check_reg(2, 0, REG_PEAK, 0);
    expect_error(OP_WRITE_REG, 2, 0, REG_PEAK, 0, ERR_ACCESS, "write to PEAK");
    check_reg(2, 0, REG_PEAK, 0);
    expect_error(OP_READ_REG, 2, 0, 8'h09, 0, ERR_ACCESS, "read of lane address 0x09");
    expect_error(OP_WRITE_REG, 2, 0, 8'h09, 0, ERR_ACCESS, "write to lane address 0x09");
    expect_error(OP_WRITE_TAP, 0, 1, 8'h00, 0, ERR_ACCESS, "tap write with the top bit");
    note("taps: epoch check and read back");
    expect_error(OP_WRITE_TAP, 2, 0, 8'd200, 1, ERR_STALE_EPOCH, "tap write with a stale epoch");
    access(OP_WRITE_TAP, 2, 0, 8'd200, 0, 32'h1111_2222, 32'h3333_4444, request);
    expect_code(request, RSP_WRITE_ACK, 0, "tap write at epoch 0");
    access(OP_READ_TAP, 2, 0, 8'd200, 0, 0, 0, request);
    expect_code(request, RSP_READ_DATA, 0, "tap read");
    if (request.done && (request.data.size() != 2 || request.data[0] != 32'h1111_2222
                         || request.data[1] != 32'h3333_4444))
      fail("tap 200 of lane 2 does not read back");
    note("DR-8: a lane 2 access while its disable is in progress");
    request = send(OP_WRITE_REG, 0, 1, 8'h01, 0, 32'h0000_0001);
    behind = send(OP_READ_REG, 2, 0, REG_SEED);
    finish_request(request);
    finish_request(behind);
    expect_code(request, RSP_WRITE_ACK, 0, "clear LANE_EN[2]");
    expect_code(behind, RSP_ERROR, ERR_LANE_OFF, "lane 2 read while its disable is in progress");
    limit = cycle + 2000;
    do begin
      read_reg(0, 1, 8'h02, value);
    end while (value[7:0] != 8'h11 && cycle < limit);
    if (value[7:0] != 8'h11)
      fail($sformatf("LANE_STATE %08h after clearing LANE_EN[2]", value));
    expect_error(OP_WRITE_TAP, 2, 0, 8'd3, 0, ERR_LANE_OFF, "tap write to lane 2 after its disable");

    note("taps of every lane: queued writes, a stale epoch and queued reads back");
    enable_lanes(4'hf);
    for (int lane = 0; lane < LANES; lane++) begin
      host_request batch[$];
      logic [31:0] w0[8];
      logic [31:0] w1[8];
      int k[8];
      for (int i = 0; i < 8; i++) begin
        k[i] = 32 * i + int'(rng.next() % 32);
        w0[i] = rng.next();
        w1[i] = rng.next();
        batch.push_back(send(OP_WRITE_TAP, lane, 0, k[i], 0, w0[i], w1[i]));
      end
      foreach (batch[i]) begin
        finish_request(batch[i]);
        expect_code(batch[i], RSP_WRITE_ACK, 0, $sformatf("tap write lane %0d tone %0d", lane, k[i]));
      end
      expect_error(OP_WRITE_TAP, lane, 0, k[0], 7, ERR_STALE_EPOCH, $sformatf("stale tap write lane %0d", lane));
      batch.delete();
      for (int i = 0; i < 8; i++)
        batch.push_back(send(OP_READ_TAP, lane, 0, k[i]));
      foreach (batch[i]) begin
        finish_request(batch[i]);
        expect_code(batch[i], RSP_READ_DATA, 0, $sformatf("tap read lane %0d tone %0d", lane, k[i]));
        if (batch[i].done && (batch[i].data.size() != 2 || batch[i].data[0] != w0[i] || batch[i].data[1] != w1[i]))
          fail($sformatf("tap %0d of lane %0d does not read back", k[i], lane));
      end
    end

    // start and stop timing with the AFE quiet, so that each write's status packet follows its response
    note("queued requests behind responses that status packets follow");
    for (int lane = 0; lane < LANES; lane++) begin
      host_request batch[$];
      int statuses_before;
      statuses_before = statuses_seen[lane];
      for (int i = 0; i < 3; i++) begin
        batch.push_back(send(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 1));
        batch.push_back(send(OP_READ_REG, lane, 0, REG_SEED));
        batch.push_back(send(OP_WRITE_REG, lane, 0, REG_CTRL, 0, 0));
        batch.push_back(send(OP_READ_REG, 0, 1, 8'h02));
      end
      foreach (batch[i]) begin
        finish_request(batch[i]);
        if (batch[i].op == OP_WRITE_REG)
          expect_code(batch[i], RSP_WRITE_ACK, 0, $sformatf("CTRL write lane %0d", lane));
        else
          expect_code(batch[i], RSP_READ_DATA, 0, $sformatf("read behind a CTRL write of lane %0d", lane));
      end
      wait_cycles(20);
      if (statuses_seen[lane] - statuses_before < 3)
        fail($sformatf("lane %0d: %0d status packets for three starts and stops of timing", lane,
                       statuses_seen[lane] - statuses_before));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Settings, watchdog and verdict

  function automatic void settings();
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.5;
    if (!$value$plusargs("lags=%d", lags))
      lags = 24;
    if (!$value$plusargs("sync_period=%d", period))
      period = test_name == "workload" ? 8 : 4;
    rng = new(seed * 2654435761 + 12345);
    smp_phase_ns = real'(rng.next() % 8000) / 1000.0;
    reset_min_ns = 16.0 * (core_period_ns > SMP_PERIOD_NS ? core_period_ns : SMP_PERIOD_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane] = new();
      ahead[lane] = new();
      ahead_used[lane] = 0;
      emitted[lane] = 0;
      burst_end_time[lane] = 0;
      signal_start[lane] = 0;
      session[lane] = 0;
      afe_on[lane] = 0;
      seed_of[lane] = 16'h1d2b + 16'h0111 * lane;
      search_word[lane] = SEARCH_WORD;
      change_symbol[lane] = -1;
      change_delay[lane] = 0;
      windows_sent[lane] = 0;
      windows_ok[lane] = 0;
      beats_seen[lane] = 0;
      dropped_expected[lane] = 0;
      overruns_seen[lane] = 0;
      statuses_seen[lane] = 0;
      close_time[lane] = 0;
      last_activity[lane] = 0;
      last_dmp_edge[lane] = 0;
      last_tone_edge[lane] = 0;
      stop_from[lane] = 0;
      stop_measured[lane] = 1;
      lane_clear(lane);
    end
    channel_taps[0] = '{300, 1000, 250, -120, 60};
    channel_delay[0] = 2;
    channel_taps[1] = '{150, 700, 500, 300, 150, 80, 40};
    channel_delay[1] = 4;
    channel_taps[2] = '{1000, 200, 100};
    channel_delay[2] = 1;
    channel_taps[3] = '{400, 500, 600, 450, 300, 200, 120, 80, 50};
    channel_delay[3] = 6;
    watchdog_cycles = 50000;
    if (test_name == "workload")
      watchdog_cycles = 60000;
    if (test_name == "lane_disable")
      watchdog_cycles = 90000;
    if (test_name == "smp_reset")
      watchdog_cycles = 140000;
    if (test_name == "fft_stalls")
      watchdog_cycles = 160000;
    if (test_name == "overrun")
      watchdog_cycles = 120000;

    // a random start state is left alone until the first reset pulse
    rst_core_n = test_name == "reset_random" ? 1'b1 : 1'b0;
    rst_smp_n = rst_core_n;
  endfunction

  initial begin : watchdog
    wait (clocks_on);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  function automatic void finish_run();
    for (int lane = 0; lane < LANES; lane++)
      foreach (dmp_expect[lane][i])
        if (cycle - dmp_expect[lane][i].sent_cycle > 4000 && !dmp_expect[lane][i].optional) begin
          fail($sformatf("lane %0d: window at sample %0d never came out whole at the demapper", lane,
                         dmp_expect[lane][i].first));
          break;
        end
    foreach (tone_queue[i])
      if (cycle - tone_queue[i].ready_cycle > 4000) begin
        fail($sformatf("a tone window of lane %0d waited %0d cycles for fft_tone_ready", tone_queue[i].lane,
                       cycle - tone_queue[i].ready_cycle));
        break;
      end
    for (int lane = 0; lane < LANES; lane++)
      if (windows_sent[lane] > 0 || beats_seen[lane] > 0)
        note($sformatf("lane %0d: %0d windows sent, %0d whole and right at the demapper, %0d beats, %0d statuses",
                       lane, windows_sent[lane], windows_ok[lane], beats_seen[lane], statuses_seen[lane]));
    note($sformatf("bounds seen: next request taken %0d cycles after a response (bound %0d), first LANE_STATE read showing a stop %0d cycles after the last event (bound %0d)",
                   take_wait_worst, TAKE_BOUND, stop_delay_worst, STOP_BOUND));
    note($sformatf("bank clocks: %0d rises from %0d watches, latest %0d cycles after a lane's last beat (bound %0d), earliest %0d before a window (bound %0d)",
                   bank_rises, str_top_bank_watch::watches, bank_tail_worst, BANK_TAIL, bank_lead_worst, BANK_LEAD));
    note($sformatf("bank clocks: %0d rises checked against the core reset, %0d of them with LANE_EN holding the lane in reset",
                   reset_rises_checked, held_rises_checked));
    note($sformatf("lane stops: %0d seen at LANE_STATE from %0d watches, latest %0d cycles after the last event (bound %0d)",
                   state_stops, str_top_bank_watch::state_watches, state_stop_worst, STOP_BOUND));
    if (str_top_bank_watch::watches == 0 && !$test$plusargs("clock_watch"))
      note("no bank clock watch bound: the reorder bank clocks go unchecked in this build");
    else if (str_top_bank_watch::watches != BANK_WATCHES || str_top_bank_watch::unnamed != 0)
      fail($sformatf("bench: %0d reorder bank clock watches, %0d without a lane, expected %0d", str_top_bank_watch::watches,
                     str_top_bank_watch::unnamed, BANK_WATCHES));
    if (str_top_bank_watch::state_watches == 0 && !$test$plusargs("clock_watch"))
      note("no LANE_STATE watch bound: the stop bound is checked by reads alone in this build");
    else if (str_top_bank_watch::state_watches != 1)
      fail($sformatf("bench: %0d LANE_STATE watches, expected 1", str_top_bank_watch::state_watches));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  initial begin : main
    settings();
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_smp %0.1f ns, sync every %0d symbols, %0d lags",
                   test_name, seed, core_period_ns, SMP_PERIOD_NS, period, lags));
    clocks_on = 1;
    fork
      begin
        forever begin
          #(core_period_ns / 2.0);
          clk_core = ~clk_core;
        end
      end
      begin
        #(smp_phase_ns);
        forever begin
          #(SMP_PERIOD_NS / 2.0);
          clk_smp = ~clk_smp;
        end
      end
    join_none
    if (test_name == "workload")
      run_workload();
    else if (test_name == "fft_drops")
      run_fft_drops();
    else if (test_name == "lane_disable")
      run_lane_disable();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "smp_reset")
      run_smp_reset();
    else if (test_name == "reset_random")
      run_reset_random();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "overrun")
      run_overrun();
    else if (test_name == "search")
      run_search();
    else if (test_name == "fft_stalls")
      run_fft_stalls();
    else
      fail($sformatf("unknown run %s", test_name));
    finish_run();
  end

endmodule
