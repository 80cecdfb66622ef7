// Tone side unit testbench

`timescale 1ns/1ps

module tone_side_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // lane ports of the tone side
  logic [31:0] tone_data = '0;
  logic [7:0]  tone_index = '0;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [25:0] eq_data;
  logic [7:0]  eq_index;
  logic [1:0]  eq_flags;
  logic        eq_valid;
  logic        eq_ready = 1'b1;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_tap = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [7:0]  cfg_epoch = '0;
  logic [63:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [7:0]  cfg_error;
  logic [63:0] cfg_rdata;
  logic        cfg_event;
  logic [31:0] cfg_status;

  // timing side, driven by the bench
  logic [1:0]  timing_state = 2'd0;
  logic [5:0]  timing_p = '0;
  logic [5:0]  timing_s = '0;
  logic [7:0]  timing_w = '0;
  logic        loss_event = 1'b0;
  logic        overrun_event = 1'b0;
  logic        weak_event = 1'b0;
  logic        start_change = 1'b0;
  logic [7:0]  start_delta = '0;
  logic        window_sent = 1'b0;
  logic        window_grant = 1'b0;
  logic        window_end = 1'b0;
  logic        stop_pulse = 1'b0;
  logic        peak_load = 1'b0;
  logic [17:0] peak_value = '0;

  logic        ctrl_run;
  logic        run_start;
  logic [14:0] seed;
  logic [3:0]  search_shift;
  logic [7:0]  search_threshold;
  logic [17:0] lock_threshold;
  logic [7:0]  sync_period;

  // connections among the units, as in the lane
  logic        rotate_running;
  logic        status_hold;
  logic        epoch_step;
  logic        rotate_finish;
  logic [5:0]  aligned_p;
  logic [5:0]  aligned_s;
  logic [7:0]  aligned_w;
  logic        run_end;
  logic        epoch_bit;
  logic        host_busy;
  logic        host_access;
  logic        host_write;
  logic [7:0]  host_index;
  logic [63:0] host_data;
  logic        host_grant;
  logic        host_read_valid;
  logic [63:0] tap_word;
  logic        tap_read;
  logic [7:0]  tap_index;
  logic        hold_next;
  logic        tone_last;
  logic        rotate_access;
  logic        rotate_write;
  logic [7:0]  rotate_index;
  logic        rotate_grant;
  logic        rotate_valid;
  logic [7:0]  rotate_item_index;
  logic [31:0] rotate_twiddle0;
  logic [31:0] rotate_twiddle1;
  logic        rotated_valid;
  logic [7:0]  rotated_index;
  logic [63:0] rotated_word;

  lane_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_tap          (cfg_tap),
    .cfg_addr         (cfg_addr),
    .cfg_epoch        (cfg_epoch),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata),
    .cfg_event        (cfg_event),
    .cfg_status       (cfg_status),
    .ctrl_run         (ctrl_run),
    .run_start        (run_start),
    .seed             (seed),
    .search_shift     (search_shift),
    .search_threshold (search_threshold),
    .lock_threshold   (lock_threshold),
    .sync_period      (sync_period),
    .timing_state     (timing_state),
    .timing_p         (timing_p),
    .timing_s         (timing_s),
    .timing_w         (timing_w),
    .loss_event       (loss_event),
    .overrun_event    (overrun_event),
    .weak_event       (weak_event),
    .peak_load        (peak_load),
    .peak_value       (peak_value),
    .rotate_running   (rotate_running),
    .status_hold      (status_hold),
    .epoch_step       (epoch_step),
    .rotate_finish    (rotate_finish),
    .aligned_p        (aligned_p),
    .aligned_s        (aligned_s),
    .aligned_w        (aligned_w),
    .epoch_bit        (epoch_bit),
    .host_busy        (host_busy),
    .tap_access       (host_access),
    .tap_write        (host_write),
    .tap_index        (host_index),
    .tap_wdata        (host_data),
    .tap_grant        (host_grant),
    .tap_read_valid   (host_read_valid),
    .tap_read_data    (tap_word)
  );

  tap_store u_tap_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .eq_read         (tap_read),
    .eq_index        (tap_index),
    .rotate_access   (rotate_access),
    .rotate_write    (rotate_write),
    .rotate_index    (rotate_index),
    .rotate_data     (rotated_word),
    .rotate_grant    (rotate_grant),
    .host_access     (host_access),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_data       (host_data),
    .host_grant      (host_grant),
    .host_read_valid (host_read_valid),
    .read_data       (tap_word)
  );

  // The framer clears the delay line in the cycle after a start, a stop or a
  // loss of timing, and that clear ends the run for the realignment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_end <= 1'b0;
    end else begin
      run_end <= run_start | stop_pulse;
    end
  end

  realign u_realign (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_start         (run_start),
    .run_end           (run_end),
    .start_change      (start_change),
    .start_delta       (start_delta),
    .timing_p          (timing_p),
    .timing_s          (timing_s),
    .timing_w          (timing_w),
    .window_grant      (window_grant),
    .window_end        (window_end),
    .window_sent       (window_sent),
    .tone_ready        (tone_ready),
    .tone_last         (tone_last),
    .tap_read          (tap_read),
    .host_busy         (host_busy),
    .hold_next         (hold_next),
    .running           (rotate_running),
    .status_hold       (status_hold),
    .epoch_step        (epoch_step),
    .finish            (rotate_finish),
    .aligned_p         (aligned_p),
    .aligned_s         (aligned_s),
    .aligned_w         (aligned_w),
    .rotate_access     (rotate_access),
    .rotate_write      (rotate_write),
    .rotate_index      (rotate_index),
    .rotate_grant      (rotate_grant),
    .rotate_valid      (rotate_valid),
    .rotate_item_index (rotate_item_index),
    .rotate_twiddle0   (rotate_twiddle0),
    .rotate_twiddle1   (rotate_twiddle1),
    .rotated_valid     (rotated_valid),
    .rotated_index     (rotated_index)
  );

  tone_equalizer u_equalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .tone_data       (tone_data),
    .tone_index      (tone_index),
    .tone_valid      (tone_valid),
    .tone_ready      (tone_ready),
    .eq_data         (eq_data),
    .eq_index        (eq_index),
    .eq_flags        (eq_flags),
    .eq_valid        (eq_valid),
    .eq_ready        (eq_ready),
    .epoch_bit       (epoch_bit),
    .hold_next       (hold_next),
    .tone_last       (tone_last),
    .tap_read        (tap_read),
    .tap_index       (tap_index),
    .tap_word        (tap_word),
    .rotate_valid    (rotate_valid),
    .rotate_index    (rotate_item_index),
    .rotate_twiddle0 (rotate_twiddle0),
    .rotate_twiddle1 (rotate_twiddle1),
    .rotated_valid   (rotated_valid),
    .rotated_index   (rotated_index),
    .rotated_word    (rotated_word)
  );

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  bit corrupt = 1'b0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("tone_side_tb: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // behavioural arithmetic
  function automatic longint part(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint round_away(input real value);
    if (value >= 0.0) begin
      return longint'($floor(value + 0.5));
    end
    return -longint'($floor(-value + 0.5));
  endfunction

  // equalized tone as {saturated, imag, real}
  function automatic logic [26:0] model_equalize(input logic [31:0] y, input logic [31:0] yp, input logic [63:0] w);
    longint zr;
    longint zi;
    longint qr;
    longint qi;
    zr = part(w[15:0]) * part(y[15:0]) - part(w[31:16]) * part(y[31:16]) + part(w[47:32]) * part(yp[15:0]) - part(w[63:48]) * part(yp[31:16]);
    zi = part(w[15:0]) * part(y[31:16]) + part(w[31:16]) * part(y[15:0]) + part(w[47:32]) * part(yp[31:16]) + part(w[63:48]) * part(yp[15:0]);
    zr = (zr + 131072) >>> 18;
    zi = (zi + 131072) >>> 18;
    qr = limit(zr, -4096, 4095);
    qi = limit(zi, -4096, 4095);
    return {(qr != zr) || (qi != zi), qi[12:0], qr[12:0]};
  endfunction

  // one tap multiplied by exp(-j*2*pi*a/512)
  function automatic logic [31:0] model_rotate_tap(input logic [31:0] w, input int a);
    real angle;
    longint c;
    longint s;
    longint wr;
    longint wi;
    longint rr;
    longint ri;
    angle = 2.0 * 3.14159265358979323846 * real'(a) / 512.0;
    c = round_away(32767.0 * $cos(angle));
    s = round_away(32767.0 * $sin(angle));
    wr = part(w[15:0]);
    wi = part(w[31:16]);
    rr = limit((wr * c + wi * s + 16384) >>> 15, -32768, 32767);
    ri = limit((wi * c - wr * s + 16384) >>> 15, -32768, 32767);
    return {ri[15:0], rr[15:0]};
  endfunction

  function automatic logic [63:0] model_rotate_word(input logic [63:0] w, input int k, input int delta);
    int a0;
    int a1;
    a0 = ((k * delta) % 512 + 512) % 512;
    a1 = (((k - 1) * delta) % 512 + 512) % 512;
    return {model_rotate_tap(w[63:32], a1), model_rotate_tap(w[31:0], a0)};
  endfunction

  // tap store contents as the bench expects them
  logic [63:0] model_taps [256];
  int          model_epoch = 0;

  function automatic logic [15:0] random_part(input int bound);
    int value;
    value = $urandom_range(2 * bound) - bound;
    return value[15:0];
  endfunction

  // keep the complex magnitude within 32767
  function automatic logic [31:0] random_tap();
    return {random_part(23170), random_part(23170)};
  endfunction

  // configuration access
  int requests = 0;
  int acks = 0;

  always @(posedge clk) begin
    if (cfg_req) begin
      requests <= requests + 1;
    end
    if (rst_n && cfg_ack) begin
      acks <= acks + 1;
    end
  end

  task automatic access(input bit write, input bit tap, input logic [7:0] addr, input logic [7:0] epoch_value, input logic [63:0] wdata, output logic [7:0] error, output logic [63:0] rdata);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_tap = tap;
    cfg_addr = addr;
    cfg_epoch = epoch_value;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_wdata = 64'hx;
    waited = 0;
    while (!cfg_ack && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    check(cfg_ack, $sformatf("access to %s 0x%02h answered", tap ? "tap" : "register", addr));
    error = cfg_error;
    rdata = cfg_rdata;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value, input logic [7:0] expected_error);
    logic [7:0] error;
    logic [63:0] rdata;
    access(1'b1, 1'b0, addr, 8'd0, {32'd0, value}, error, rdata);
    check(error == expected_error, $sformatf("register write 0x%02h: error 0x%02h, expected 0x%02h", addr, error, expected_error));
  endtask

  task automatic read_register(input logic [7:0] addr, input logic [31:0] expected, input logic [7:0] expected_error);
    logic [7:0] error;
    logic [63:0] rdata;
    access(1'b0, 1'b0, addr, 8'd0, 64'd0, error, rdata);
    check(error == expected_error, $sformatf("register read 0x%02h: error 0x%02h, expected 0x%02h", addr, error, expected_error));
    if (expected_error == 8'd0) begin
      check(rdata == {32'd0, expected}, $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", addr, rdata[31:0], expected));
    end
  endtask

  task automatic write_tap(input int k, input int epoch_value, input logic [63:0] value, output logic [7:0] error);
    logic [63:0] rdata;
    access(1'b1, 1'b1, k[7:0], epoch_value[7:0], value, error, rdata);
    if (error == 8'd0) begin
      model_taps[k] = value;
    end
  endtask

  task automatic read_tap(input int k, output logic [63:0] value);
    logic [7:0] error;
    access(1'b0, 1'b1, k[7:0], 8'd0, 64'd0, error, value);
    check(error == 8'd0, $sformatf("tap read %0d: error 0x%02h", k, error));
  endtask

  task automatic compare_taps(input string label);
    logic [63:0] value;
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < 256; k++) begin
      read_tap(k, value);
      if (value !== model_taps[k]) begin
        if (mismatches < 4) begin
          $display("tone_side_tb: tap %0d is %016h, expected %016h", k, value, model_taps[k]);
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of 256 tap words differ", label, mismatches));
  endtask

  // pulses from the timing side
  task automatic pulse_window_sent();
    @(negedge clk);
    window_sent = 1'b1;
    @(negedge clk);
    window_sent = 1'b0;
  endtask

  // A window as the delay line sends it: the grant, the last beat, and a
  // cycle later window_sent unless the window was flagged overrun. A stop
  // can come between the grant and the last beat.
  task automatic send_window(input bit whole, input bit stop_inside);
    @(negedge clk);
    window_grant = 1'b1;
    @(negedge clk);
    window_grant = 1'b0;
    repeat (20) @(negedge clk);
    if (stop_inside) begin
      stop_timing();
    end
    window_end = 1'b1;
    @(negedge clk);
    window_end = 1'b0;
    window_sent = whole;
    @(negedge clk);
    window_sent = 1'b0;
  endtask

  // a stop or a loss of timing as the framer shows it
  task automatic stop_timing();
    @(negedge clk);
    stop_pulse = 1'b1;
    timing_state = 2'd0;
    @(negedge clk);
    stop_pulse = 1'b0;
  endtask

  task automatic change_start(input int delta, input logic [5:0] p, input logic [5:0] s, input logic [7:0] w);
    @(negedge clk);
    start_change = 1'b1;
    start_delta = delta[7:0];
    timing_p = p;
    timing_s = s;
    timing_w = w;
    @(negedge clk);
    start_change = 1'b0;
  endtask

  // load PEAK as the framer does
  task automatic pulse_peak(input logic [17:0] value);
    @(negedge clk);
    peak_load = 1'b1;
    peak_value = value;
    @(negedge clk);
    peak_load = 1'b0;
    peak_value = 18'h3ffff;
  endtask

  // Read PEAK with its cfg_req placed lead cycles after the load cycle. A
  // request before the load cycle must return the previous peak.
  task automatic peak_race(input int lead, input logic [17:0] previous, input logic [17:0] next);
    logic [7:0]  error;
    logic [63:0] rdata;
    logic [17:0] expected;
    expected = (lead >= 0) ? next : previous;
    fork
      begin
        repeat (4 + lead) @(negedge clk);
        access(1'b0, 1'b0, 8'h08, 8'd0, 64'd0, error, rdata);
      end
      begin
        repeat (4) @(negedge clk);
        pulse_peak(next);
      end
    join
    check(error == 8'h00 && rdata == {46'd0, expected},
          $sformatf("PEAK read %0d cycles after the load cycle: 0x%05h, expected 0x%05h", lead, rdata[17:0], expected));
  endtask

  // equalizer scoreboard
  typedef struct {
    int          sent_cycle;
    logic [7:0]  index;
    logic [26:0] result;
    logic        epoch_bit;
  } expected_t;

  expected_t   expected [$];
  logic [31:0] previous_tone = '0;
  int          latency_max = 0;
  int          latency_check = 1;
  int          tones_out = 0;
  int          tones_saturated = 0;
  int          tones_wrong = 0;
  int          taken_while_rotating = 0;
  int          taken_index = 0;
  event        tone_taken;

  always @(posedge clk) begin
    if (rst_n && tone_valid && tone_ready) begin
      expected_t item;
      logic [31:0] prior;
      logic [26:0] result;
      prior = (tone_index == 8'd0) ? 32'd0 : previous_tone;
      result = model_equalize(tone_data, prior, model_taps[tone_index]);
      if (corrupt) begin
        result[0] = ~result[0];
      end
      item.sent_cycle = cycle;
      item.index = tone_index;
      item.result = result;
      item.epoch_bit = model_epoch[0];
      expected.push_back(item);
      previous_tone <= tone_data;
      taken_index = int'(tone_index);
      -> tone_taken;
      if (rotate_running) begin
        taken_while_rotating++;
      end
    end
    if (rst_n && eq_valid && eq_ready) begin
      expected_t item;
      int latency;
      if (expected.size() == 0) begin
        tones_wrong++;
        $display("tone_side_tb: unexpected tone %0d out", eq_index);
      end else begin
        item = expected.pop_front();
        latency = cycle - item.sent_cycle;
        if (latency_check != 0 && latency > latency_max) begin
          latency_max = latency;
        end
        if (eq_index !== item.index || eq_data !== item.result[25:0] || eq_flags !== {item.result[26], item.epoch_bit}) begin
          if (tones_wrong < 4) begin
            $display("tone_side_tb: tone %0d out as %07h flags %b, expected tone %0d %07h flags %b", eq_index, eq_data, eq_flags, item.index, item.result[25:0], {item.result[26], item.epoch_bit});
          end
          tones_wrong++;
        end
      end
      tones_out++;
      if (eq_flags[1]) begin
        tones_saturated++;
      end
    end
  end

  // the rotation owns the tap store while it writes
  int rotation_reads = 0;
  int rotation_writes = 0;
  int rotation_lost = 0;

  always @(posedge clk) begin
    if (rotate_access && !rotate_grant) begin
      rotation_lost++;
    end
    if (rotate_grant && rotate_write) begin
      rotation_writes++;
    end
    if (rotate_grant && !rotate_write) begin
      rotation_reads++;
    end
  end

  int last_running_cycle = 0;

  always @(posedge clk) begin
    if (rotate_running) begin
      last_running_cycle <= cycle;
    end
  end

  // status events
  int status_events = 0;

  always @(posedge clk) begin
    if (cfg_event) begin
      status_events <= status_events + 1;
    end
  end

  // tone symbols
  logic [31:0] symbol [256];

  task automatic make_symbol(input int bound);
    for (int k = 0; k < 256; k++) begin
      symbol[k] = {random_part(bound), random_part(bound)};
    end
  endtask

  task automatic send_symbol(input int gap_percent, input bit keep_valid = 1'b0);
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        tone_valid = 1'b0;
        @(negedge clk);
      end
      tone_valid = 1'b1;
      tone_data = symbol[k];
      tone_index = k[7:0];
      while (!tone_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    if (!keep_valid) begin
      @(negedge clk);
      tone_valid = 1'b0;
    end
  endtask

  // Offer the next window's first tones right behind the old window's last
  // one. None may be taken before the rotation has rewritten every tap.
  int rotation_writes_at_change = 0;

  task automatic send_across_change(input int delta, input int next_count);
    send_symbol(0, 1'b1);
    @(negedge clk);
    rotate_model(delta);
    for (int k = 0; k < next_count; k++) begin
      if (k != 0) begin
        @(negedge clk);
      end
      tone_valid = 1'b1;
      tone_data = {random_part(30000), random_part(30000)};
      tone_index = k[7:0];
      while (!tone_ready) begin
        @(negedge clk);
      end
      if (k == 0) begin
        check(!rotate_running && rotation_writes - rotation_writes_at_change == 256, "the next window's first tone waits for the rotation");
      end
      @(posedge clk);
    end
    @(negedge clk);
    tone_valid = 1'b0;
  endtask

  task automatic drain(input string label);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || eq_valid) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%s: every tone came out (%0d missing)", label, expected.size()));
    check(tones_wrong == 0, $sformatf("%s: %0d tones differ from the model", label, tones_wrong));
    tones_wrong = 0;
  endtask

  // random backpressure on eq_ready
  int ready_percent = 100;

  always @(negedge clk) begin
    eq_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic wait_rotation_start(input int limit_cycles);
    int waited;
    waited = 0;
    while (!rotate_running && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    check(rotate_running, "rotation started");
  endtask

  // wait for a rotation to finish
  task automatic wait_rotation_end(input int limit_cycles);
    int waited;
    wait_rotation_start(2000);
    waited = 0;
    while (rotate_running && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    check(!rotate_running, $sformatf("rotation ended within %0d cycles", limit_cycles));
  endtask

  // Restart timing and lock with the given start, as the framer shows it
  task automatic restart_locked(input logic [5:0] p, input logic [5:0] s, input logic [7:0] w);
    write_register(8'h00, 32'h1, 8'h00);
    @(negedge clk);
    timing_p = p;
    timing_s = s;
    timing_w = w;
    timing_state = 2'd2;
    repeat (3) @(negedge clk);
  endtask

  // A stop between a start change and its rotation, with the change's window
  // sent whole before it, sent whole after it, flagged overrun after it, or
  // not sent. Then the old window's tones. A kept change is rotated and
  // reported with its own start although timing has stopped; a dropped one
  // leaves EPOCH, EVENTS.moved, the taps and the status word as they were.
  // With restart set, a write of 1 to CTRL.run comes before the tones and
  // drops the change whatever came before.
  task automatic stop_before_rotation(input string label, input int delta, input logic [5:0] p, input logic [5:0] s,
                                      input logic [7:0] w, input int window_kind, input bit restart);
    logic [31:0] status_before;
    int writes_before;
    int events_before;
    bit kept;
    kept = (window_kind == 1 || window_kind == 2) && !restart;
    $display("tone_side_tb: %s", label);
    write_register(8'h06, 32'h8, 8'h00);
    status_before = cfg_status;
    writes_before = rotation_writes;
    events_before = status_events;
    pulse_window_sent();
    change_start(delta, p, s, w);
    case (window_kind)
      1: begin
        send_window(1'b1, 1'b0);
        stop_timing();
      end
      2: send_window(1'b1, 1'b1);
      3: send_window(1'b0, 1'b1);
      default: stop_timing();
    endcase
    if (restart) begin
      restart_locked(6'd8, 6'd5, 8'd12);
      status_before = cfg_status;
    end
    make_symbol(20000);
    send_symbol(0);
    if (kept) begin
      rotate_model(delta);
      wait_rotation_end(1200);
      repeat (3) @(negedge clk);
      check(cfg_status == {8'(model_epoch), 2'd0, p, w, 2'd0, s},
            $sformatf("%s: status 0x%08h after the rotation, expected epoch %0d, idle, P %0d, s %0d, w %0d", label, cfg_status,
                      model_epoch, p, s, w));
      check(status_events > events_before, $sformatf("%s: cfg_event after the rotation", label));
      read_register(8'h06, 32'h8, 8'h00);
    end else begin
      repeat (600) @(negedge clk);
      check(rotation_writes == writes_before && !rotate_running, $sformatf("%s: no rotation for a dropped change", label));
      check(cfg_status == {status_before[31:24], restart ? 2'd2 : 2'd0, status_before[21:0]},
            $sformatf("%s: status 0x%08h after a dropped change, expected 0x%08h in state %0d", label, cfg_status,
                      status_before, restart ? 2 : 0));
      read_register(8'h06, 32'h0, 8'h00);
    end
    read_register(8'h07, 32'(model_epoch), 8'h00);
    drain(label);

    // the tones of the change's window, which wait for no rotation once it has ended or been dropped
    if (window_kind == 1 || window_kind == 2) begin
      make_symbol(30000);
      send_symbol(0);
      drain({label, ", the change's window"});
    end
    compare_taps(label);
  endtask

  task automatic rotate_model(input int delta);
    for (int k = 0; k < 256; k++) begin
      model_taps[k] = model_rotate_word(model_taps[k], k, delta);
    end
    model_epoch++;
  endtask

  initial begin
    logic [7:0]  error;
    logic [63:0] value;
    logic [31:0] status_before;
    int          delta;
    int          events_before;
    int          reads_before;
    int          writes_before;
    int          accepted_old;
    int          rejected_stale;
    int          rejected_busy;
    logic [63:0] late_value;
    bit          new_accepted [256];
    bit          old_accepted [256];
    logic [63:0] written [256];

    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
      $display("tone_side_tb: model corrupted on purpose, the checks must fail");
    end

    // reset
    repeat (4) @(negedge clk);
    check(!tone_ready, "tone_ready low in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("tone_side_tb: register map");
    read_register(8'h00, 32'h0000_0000, 8'h00);
    read_register(8'h01, 32'h0000_0001, 8'h00);
    read_register(8'h02, 32'h0000_c000, 8'h00);
    read_register(8'h03, 32'h0000_1000, 8'h00);
    read_register(8'h04, 32'h0000_0010, 8'h00);
    read_register(8'h05, 32'h0000_0000, 8'h00);
    read_register(8'h06, 32'h0000_0000, 8'h00);
    read_register(8'h07, 32'h0000_0000, 8'h00);
    read_register(8'h08, 32'h0000_0000, 8'h00);
    read_register(8'h09, 32'h0, 8'h01);
    read_register(8'hff, 32'h0, 8'h01);
    write_register(8'h01, 32'hffff_5a5a, 8'h00);
    read_register(8'h01, 32'h0000_5a5a, 8'h00);
    check(seed == 15'h5a5a, "seed reaches the correlator");
    write_register(8'h02, 32'h1234_abcd, 8'h00);
    read_register(8'h02, 32'h0000_ab0d, 8'h00);
    check(search_shift == 4'hd && search_threshold == 8'hab, "search settings reach the search");
    write_register(8'h03, 32'hfffc_0123, 8'h00);
    read_register(8'h03, 32'h0000_0123, 8'h00);
    check(lock_threshold == 18'h00123, "lock threshold reaches the framer");
    write_register(8'h04, 32'h0000_0001, 8'h00);
    read_register(8'h04, 32'h0000_0002, 8'h00);
    write_register(8'h04, 32'h0000_0008, 8'h00);
    check(sync_period == 8'h08, "sync period reaches the framer");
    write_register(8'h05, 32'h1, 8'h01);
    write_register(8'h07, 32'h1, 8'h01);
    write_register(8'h08, 32'h1, 8'h01);
    read_register(8'h08, 32'h0000_0000, 8'h00);
    write_register(8'h40, 32'h1, 8'h01);

    $display("tone_side_tb: run bit and events");
    fork
      write_register(8'h00, 32'h1, 8'h00);
      begin
        int seen;
        seen = 0;
        repeat (6) begin
          @(posedge clk);
          seen += int'(run_start);
        end
        check(seen == 1, "one run_start pulse for a write of 1");
      end
    join
    check(ctrl_run, "CTRL.run set");
    @(negedge clk);
    loss_event = 1'b1;
    weak_event = 1'b1;
    @(negedge clk);
    loss_event = 1'b0;
    weak_event = 1'b0;
    @(negedge clk);
    check(!ctrl_run, "loss of timing clears CTRL.run");
    read_register(8'h06, 32'h5, 8'h00);
    write_register(8'h06, 32'h1, 8'h00);
    read_register(8'h06, 32'h4, 8'h00);
    write_register(8'h06, 32'h7, 8'h00);
    read_register(8'h06, 32'h0, 8'h00);

    $display("tone_side_tb: PEAK");
    pulse_peak(18'h2_5a5a);
    read_register(8'h08, 32'h0002_5a5a, 8'h00);
    for (int lead = -3; lead <= 3; lead++) begin
      peak_race(lead, 18'h2_5a5a + 18'(lead + 3), 18'h2_5a5a + 18'(lead + 4));
    end
    read_register(8'h08, 32'h0002_5a61, 8'h00);
    write_register(8'h08, 32'h0, 8'h01);
    read_register(8'h08, 32'h0002_5a61, 8'h00);

    // PEAK keeps its value over a loss of timing and a new run
    write_register(8'h00, 32'h1, 8'h00);
    @(negedge clk);
    loss_event = 1'b1;
    @(negedge clk);
    loss_event = 1'b0;
    read_register(8'h08, 32'h0002_5a61, 8'h00);
    write_register(8'h00, 32'h1, 8'h00);
    read_register(8'h08, 32'h0002_5a61, 8'h00);
    write_register(8'h00, 32'h0, 8'h00);
    write_register(8'h06, 32'hf, 8'h00);
    read_register(8'h06, 32'h0, 8'h00);

    $display("tone_side_tb: status word");
    events_before = status_events;
    @(negedge clk);
    timing_state = 2'd1;
    timing_p = 6'd20;
    timing_s = 6'd3;
    timing_w = 8'd22;
    repeat (3) @(negedge clk);
    check(cfg_status == 32'h0040_0000, $sformatf("acquiring shows no P, s, w: 0x%08h", cfg_status));
    timing_state = 2'd2;
    repeat (3) @(negedge clk);
    check(cfg_status == 32'h0094_1603, $sformatf("locked status 0x%08h", cfg_status));
    check(status_events == events_before + 2, "one cfg_event per status change");
    read_register(8'h05, 32'h0094_1603, 8'h00);

    $display("tone_side_tb: tap writes and reads");
    for (int k = 0; k < 256; k++) begin
      write_tap(k, 0, {random_tap(), random_tap()}, error);
      check(error == 8'd0, $sformatf("tap write %0d accepted", k));
    end
    write_tap(7, 1, 64'h1, error);
    check(error == 8'h02, "tap write with a stale epoch gives 0x02");
    compare_taps("after the first writes");

    $display("tone_side_tb: equalizer, back to back, full scale");
    ready_percent = 100;
    make_symbol(32767);
    send_symbol(0);
    drain("full scale");
    check(latency_max <= 8, $sformatf("latency %0d cycles at most 8", latency_max));
    $display("tone_side_tb: latency from tone_ to eq_ transfer: %0d cycles", latency_max);

    $display("tone_side_tb: equalizer, small tones with gaps");
    make_symbol(3000);
    send_symbol(30);
    drain("small tones");

    $display("tone_side_tb: equalizer under backpressure");
    latency_check = 0;
    ready_percent = 40;
    make_symbol(20000);
    send_symbol(10);
    make_symbol(32767);
    send_symbol(0);
    drain("backpressure");
    ready_percent = 100;
    latency_check = 1;

    $display("tone_side_tb: realignment by a positive step");
    // one window of the old start is still to be equalized
    pulse_window_sent();
    status_before = cfg_status;
    events_before = status_events;
    delta = 5;
    change_start(delta, 6'd24, 6'd4, 8'd27);
    check(cfg_status == status_before, "status frozen while the rotation is pending");
    write_tap(9, model_epoch + 1, 64'h5, error);
    check(error == 8'h02, "a write for the new epoch before the rotation gives 0x02");
    reads_before = rotation_reads;
    writes_before = rotation_writes;

    // The old window's tones keep flowing while a host write waits for a
    // free cycle of the tap store, and that write must be rotated too.
    make_symbol(30000);
    late_value = {random_tap(), random_tap()};
    rotation_writes_at_change = rotation_writes;
    fork
      send_across_change(delta, 8);
      begin
        repeat (100) @(negedge clk);
        access(1'b1, 1'b1, 8'd212, model_epoch[7:0], late_value, error, value);
        check(error == 8'h00, "old-epoch write during the old window accepted");
      end
      wait_rotation_end(1200);
    join
    model_taps[212] = model_rotate_word(late_value, 212, delta);
    check(taken_while_rotating == 0, "no tone taken while rotating");
    drain("old and first new tone");
    check(rotation_reads - reads_before == 256 && rotation_writes - writes_before == 256, "rotation reads and writes every word once");
    check(rotation_lost == 0, "every rotation access granted");
    read_register(8'h07, 32'd1, 8'h00);
    read_register(8'h06, 32'h8, 8'h00);
    write_register(8'h06, 32'h7, 8'h00);
    read_register(8'h06, 32'h8, 8'h00);
    write_register(8'h06, 32'h8, 8'h00);
    read_register(8'h06, 32'h0, 8'h00);
    repeat (2) @(negedge clk);
    check(cfg_status == 32'h0198_1b04, $sformatf("status after the rotation 0x%08h", cfg_status));
    check(status_events > events_before, "cfg_event after the rotation");
    compare_taps("after the rotation by +5");
    write_tap(3, model_epoch - 1, 64'h7, error);
    check(error == 8'h02, "old-epoch write after the rotation gives 0x02");

    $display("tone_side_tb: equalizer with rotated taps");
    make_symbol(32767);
    pulse_window_sent();
    send_symbol(5);
    drain("rotated taps");

    $display("tone_side_tb: writes from the change to the end of a rotation by a negative step");
    delta = -19;
    for (int k = 0; k < 256; k++) begin
      new_accepted[k] = 1'b0;
      old_accepted[k] = 1'b0;
    end
    accepted_old = 0;
    rejected_stale = 0;
    rejected_busy = 0;
    pulse_window_sent();
    change_start(delta, 6'd16, 6'd0, 8'd8);
    make_symbol(20000);

    // The tones lead the writes by far, so every tone reads its tap before
    // the write of the same tone lands.
    fork
      send_symbol(20);
      begin
        repeat (20) @(negedge clk);
        for (int k = 0; k < 160; k++) begin
          int use_epoch;
          bit running_before;
          int request_cycle;
          use_epoch = (k % 2 == 0) ? model_epoch : model_epoch + 1;
          written[k] = {random_tap(), random_tap()};
          running_before = rotate_running;
          request_cycle = cycle;
          access(1'b1, 1'b1, k[7:0], use_epoch[7:0], written[k], error, value);
          if (running_before && rotate_running) begin
            check(error == 8'h03, $sformatf("tap write %0d inside the rotation: error 0x%02h, expected 0x03", k, error));
          end
          if (error == 8'h00 && use_epoch != model_epoch) begin
            check(last_running_cycle <= request_cycle + 2, $sformatf("new-epoch tap write %0d accepted before the rotation ended", k));
          end
          if (error == 8'h00 && use_epoch == model_epoch) begin
            old_accepted[k] = 1'b1;
            accepted_old++;
          end else if (error == 8'h00) begin
            new_accepted[k] = 1'b1;
          end else if (error == 8'h02) begin
            rejected_stale++;
          end else if (error == 8'h03) begin
            rejected_busy++;
          end else begin
            check(1'b0, $sformatf("tap write %0d: error 0x%02h", k, error));
          end
        end
      end
      wait_rotation_end(1200);
    join
    drain("old window during the writes");
    for (int k = 0; k < 160; k++) begin
      if (old_accepted[k]) begin
        model_taps[k] = written[k];
      end
    end
    rotate_model(delta);
    for (int k = 0; k < 160; k++) begin
      if (new_accepted[k]) begin
        model_taps[k] = written[k];
      end
    end
    $display("tone_side_tb: %0d old-epoch writes accepted, %0d stale, %0d during the rotation", accepted_old, rejected_stale, rejected_busy);
    check(accepted_old > 0 && rejected_busy > 0 && rejected_stale > 0, "writes saw every outcome");
    compare_taps("after the rotation by -19");
    read_register(8'h07, 32'd2, 8'h00);
    read_register(8'h06, 32'h8, 8'h00);
    write_register(8'h06, 32'h8, 8'h00);

    $display("tone_side_tb: equalizer after the second rotation");
    make_symbol(25000);
    pulse_window_sent();
    send_symbol(0);
    drain("second rotation");

    $display("tone_side_tb: a host write in each cycle around the start of a rotation");
    accepted_old = 0;
    rejected_busy = 0;
    for (int offset = -4; offset <= 8; offset++) begin
      int k_write;
      int epoch_old;
      logic [63:0] write_value;
      logic [7:0]  write_error;
      k_write = 124 + offset;
      epoch_old = model_epoch;
      write_value = {random_tap(), random_tap()};
      pulse_window_sent();
      change_start(3, 6'd16, 6'd3, 8'd11);
      make_symbol(30000);
      rotation_writes_at_change = rotation_writes;
      fork
        send_across_change(3, 4);
        begin
          do begin
            @(tone_taken);
          end while (taken_index != 251);
          repeat (offset + 4) @(negedge clk);
          access(1'b1, 1'b1, k_write[7:0], epoch_old[7:0], write_value, write_error, value);
        end
        wait_rotation_end(1200);
      join
      drain($sformatf("write at offset %0d", offset));
      if (write_error == 8'h00) begin
        accepted_old++;
        model_taps[k_write] = model_rotate_word(write_value, k_write, 3);
      end else begin
        rejected_busy++;
        check(write_error == 8'h03, $sformatf("write at offset %0d: error 0x%02h, expected 0 or 0x03", offset, write_error));
      end
      read_tap(k_write, value);
      check(value == model_taps[k_write], $sformatf("write at offset %0d (error 0x%02h): tap %016h, expected %016h", offset, write_error, value, model_taps[k_write]));
    end
    check(accepted_old > 0 && rejected_busy > 0, $sformatf("the sweep crossed the start: %0d accepted, %0d rejected", accepted_old, rejected_busy));
    compare_taps("after the sweep");

    $display("tone_side_tb: %0d tones equalized, %0d of them saturated", tones_out, tones_saturated);
    check(tones_saturated > 0 && tones_saturated < tones_out, "both saturated and unsaturated tones seen");

    $display("tone_side_tb: one access, one answer");
    repeat (4) @(negedge clk);
    check(requests == acks, $sformatf("%0d requests, %0d acks", requests, acks));
    read_register(8'h07, 32'd15, 8'h00);
    read_register(8'h06, 32'h8, 8'h00);

    $display("tone_side_tb: a rotation that ends while the next change waits");
    write_register(8'h06, 32'h8, 8'h00);
    events_before = status_events;
    pulse_window_sent();
    change_start(4, 6'd12, 6'd2, 8'd13);
    make_symbol(30000);
    send_symbol(0);
    rotate_model(4);
    wait_rotation_start(200);
    repeat (50) @(negedge clk);
    check(rotate_running, "the first rotation still runs when the next change comes");
    pulse_window_sent();
    change_start(-2, 6'd10, 6'd3, 8'd11);
    wait_rotation_end(1200);
    repeat (3) @(negedge clk);
    check(cfg_status == {8'(model_epoch), 2'd2, 6'd12, 8'd13, 2'd0, 6'd2},
          $sformatf("status 0x%08h after a rotation that ended while the next change waits, expected epoch %0d with P 12, s 2, w 13",
                    cfg_status, model_epoch));
    check(status_events > events_before, "cfg_event after a rotation that ended while the next change waits");
    read_register(8'h07, 32'(model_epoch), 8'h00);
    compare_taps("after the first of two rotations");
    events_before = status_events;
    make_symbol(25000);
    send_symbol(0);
    rotate_model(-2);
    wait_rotation_end(1200);
    drain("two rotations in a row");
    repeat (3) @(negedge clk);
    check(cfg_status == {8'(model_epoch), 2'd2, 6'd10, 8'd11, 2'd0, 6'd3},
          $sformatf("status 0x%08h after the second rotation, expected epoch %0d with P 10, s 3, w 11", cfg_status, model_epoch));
    check(status_events > events_before, "cfg_event after the second rotation");
    compare_taps("after the second of two rotations");

    stop_before_rotation("a stop drops a change that no window used", 6, 6'd14, 6'd1, 8'd17, 0, 1'b0);
    restart_locked(6'd8, 6'd5, 8'd12);
    stop_before_rotation("a stop keeps a change whose window was sent whole before it", 5, 6'd9, 6'd7, 8'd17, 1, 1'b0);
    restart_locked(6'd9, 6'd7, 8'd17);
    stop_before_rotation("a stop keeps a change whose window was granted before it and sent whole", -3, 6'd9, 6'd4, 8'd14, 2, 1'b0);
    restart_locked(6'd9, 6'd4, 8'd14);
    stop_before_rotation("a stop drops a change whose only window came flagged overrun", 7, 6'd11, 6'd2, 8'd20, 3, 1'b0);
    restart_locked(6'd9, 6'd4, 8'd14);
    stop_before_rotation("a start of timing drops a kept change", 2, 6'd12, 6'd3, 8'd16, 1, 1'b1);

    $display("tone_side_tb: reset clears PEAK, EVENTS and EPOCH");
    pulse_peak(18'h1_2345);
    read_register(8'h08, 32'h0001_2345, 8'h00);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    read_register(8'h08, 32'h0, 8'h00);
    read_register(8'h06, 32'h0, 8'h00);
    read_register(8'h07, 32'h0, 8'h00);
    check(cfg_status[31:24] == 8'd0, $sformatf("status word epoch %0d after the reset", cfg_status[31:24]));

    $display("tone_side_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tone_side_tb: %0d checks failed", failed);
    end
    $finish;
  end

  // Assert the resets by an edge after time 0, so that every asynchronous
  // reset acts before the first clock edge whatever the start state.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  // bound the run
  initial begin
    #5ms;
    $fatal(1, "tone_side_tb: time-out");
  end

endmodule
