// Timing units testbench

`timescale 1ns/1ps

// The stand-in models count with blocking assignments in clocked processes
// and start from initialized variables, which is testbench style.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module timing_units_tb;

  localparam int LAGS = 32;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;

  always #3.75 clk_core = ~clk_core;
  always #4.0 clk_smp = ~clk_smp;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $time, message);
  endtask

  // resets as the lane makes them
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic core_rst_n;
  logic smp_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (1'b0),
    .rst_out_n (smp_rst_n)
  );

  // AFE at the full rate, each sample carries its own number
  int unsigned afe_index = 0;
  logic [11:0] afe_data = '0;
  logic afe_valid = 1'b0;

  always @(posedge clk_smp) begin
    afe_data <= afe_index[11:0];
    afe_valid <= 1'b1;
    afe_index <= afe_index + 1;
  end

  logic        capture_valid;
  logic [47:0] capture_data;
  logic        wr_clear;
  logic        fifo_valid;
  logic [47:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_clear;
  logic        fifo_flush;
  logic        fifo_overflow;

  logic        ctrl_run;
  logic        run_start = 1'b0;
  logic        run_clear = 1'b0;
  logic [7:0]  sync_period = 8'd4;
  logic [17:0] lock_threshold = 18'd1000;

  logic        corr_clock_enable;
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        corr_start;
  logic        corr_busy;
  logic        search_busy;
  logic        search_done;
  logic [5:0]  search_p;
  logic [5:0]  search_s;
  logic [7:0]  search_w;
  logic [17:0] search_peak;
  logic        search_taken;

  logic        dl_clear;
  logic        dl_word_valid;
  logic [47:0] dl_word_data;
  logic        dl_window_valid;
  logic [9:0]  dl_window_start;
  logic        dl_buffer_full;
  logic        dl_overrun;
  logic        dl_window_sent;

  logic [1:0]  timing_state;
  logic [5:0]  timing_p;
  logic [5:0]  timing_s;
  logic [7:0]  timing_w;
  logic        loss_event;
  logic        overrun_event;
  logic        weak_event;
  logic        start_change;
  logic [7:0]  start_delta;
  logic        window_sent;

  logic        win_request;
  logic        win_grant = 1'b0;
  logic [47:0] win_data;
  logic        win_valid;
  logic        win_ready = 1'b0;
  logic        win_last;
  logic        win_overrun;

  afe_capture u_capture (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .clear      (wr_clear),
    .afe_data   (afe_data),
    .afe_valid  (afe_valid),
    .word_valid (capture_valid),
    .word_data  (capture_data)
  );

  cdc_fifo u_fifo (
    .wr_clk      (clk_smp),
    .wr_rst_n    (smp_rst_n),
    .rd_clk      (clk_core),
    .rd_rst_n    (core_rst_n),
    .wr_valid    (capture_valid),
    .wr_data     (capture_data),
    .wr_clear    (wr_clear),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_pop      (fifo_pop),
    .rd_clear    (fifo_clear),
    .rd_flush    (fifo_flush),
    .rd_overflow (fifo_overflow)
  );

  lane_framer #(.LAGS(LAGS)) u_framer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_pop          (fifo_pop),
    .fifo_clear        (fifo_clear),
    .fifo_flush        (fifo_flush),
    .fifo_overflow     (fifo_overflow),
    .ctrl_run          (ctrl_run),
    .run_start         (run_start),
    .sync_period       (sync_period),
    .lock_threshold    (lock_threshold),
    .corr_clock_enable (corr_clock_enable),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .corr_start        (corr_start),
    .corr_busy         (corr_busy),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .search_p          (search_p),
    .search_s          (search_s),
    .search_w          (search_w),
    .search_peak       (search_peak),
    .dl_clear          (dl_clear),
    .dl_word_valid     (dl_word_valid),
    .dl_word_data      (dl_word_data),
    .dl_window_valid   (dl_window_valid),
    .dl_window_start   (dl_window_start),
    .dl_buffer_full    (dl_buffer_full),
    .dl_overrun        (dl_overrun),
    .dl_window_sent    (dl_window_sent),
    .timing_state      (timing_state),
    .timing_p          (timing_p),
    .timing_s          (timing_s),
    .timing_w          (timing_w),
    .loss_event        (loss_event),
    .overrun_event     (overrun_event),
    .weak_event        (weak_event),
    .search_taken      (search_taken),
    .start_change      (start_change),
    .start_delta       (start_delta),
    .window_sent       (window_sent)
  );

  delay_line u_delay_line (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .clear         (dl_clear),
    .word_valid    (dl_word_valid),
    .word_data     (dl_word_data),
    .window_valid  (dl_window_valid),
    .window_start  (dl_window_start),
    .win_request   (win_request),
    .win_grant     (win_grant),
    .win_data      (win_data),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_last      (win_last),
    .win_overrun   (win_overrun),
    .buffer_full   (dl_buffer_full),
    .overrun_event (dl_overrun),
    .window_sent   (dl_window_sent)
  );

  // run bit, cleared by loss of timing
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_run <= 1'b0;
    end else if (run_start) begin
      ctrl_run <= 1'b1;
    end else if (loss_event | run_clear) begin
      ctrl_run <= 1'b0;
    end
  end

  // search results by correlation number within a run
  int result_peak [32];
  int result_p [32];
  int result_s [32];
  int result_w [32];

  task automatic set_result(input logic [4:0] number, input int peak, input int p, input int s);
    result_peak[number] = peak;
    result_p[number] = p;
    result_s[number] = s;
    result_w[number] = s + p - 1;
  endtask

  // Correlator and search stand-in. It steps only on edges that the
  // correlator clock gate lets through.
  int corr_number = 0;
  int corr_left [2];
  int corr_id [2];
  int search_queue [$];
  int search_timer = 0;
  int search_cycles = 250;
  int sample_number = 0;
  int corr_positions [$];
  int search_done_id = -1;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_busy <= 1'b0;
      search_busy <= 1'b0;
      search_done <= 1'b0;
      search_p <= '0;
      search_s <= '0;
      search_w <= '0;
      search_peak <= '0;
      corr_left[0] = 0;
      corr_left[1] = 0;
      search_queue.delete();
      search_timer = 0;
    end else if (run_start) begin
      // a start of timing clears the search, so no earlier result comes
      search_done <= 1'b0;
      search_busy <= 1'b0;
      corr_busy <= 1'b0;
      corr_left[0] = 0;
      corr_left[1] = 0;
      search_queue.delete();
      search_timer = 0;
    end else if (corr_clock_enable) begin
      search_done <= 1'b0;
      if (sample_valid) begin
        for (int i = 0; i < 2; i++) begin
          if (corr_left[i] > 0) begin
            corr_left[i]--;
            if (corr_left[i] == 0) begin
              search_queue.push_back(corr_id[i]);
            end
          end
        end
      end
      if (corr_start) begin
        if (!sample_valid) begin
          fail("corr_start without sample_valid");
        end
        if (corr_left[0] == 0) begin
          corr_left[0] = 512 + LAGS - 1;
          corr_id[0] = corr_number;
        end else if (corr_left[1] == 0) begin
          corr_left[1] = 512 + LAGS - 1;
          corr_id[1] = corr_number;
        end else begin
          fail("more than two correlations at once");
        end
        corr_number++;
      end
      if (search_queue.size() > 0) begin
        search_timer++;
        if (search_timer >= search_cycles) begin
          search_timer = 0;
          search_done <= 1'b1;
          search_peak <= 18'(result_peak[search_queue[0] % 32]);
          search_p <= 6'(result_p[search_queue[0] % 32]);
          search_s <= 6'(result_s[search_queue[0] % 32]);
          search_w <= 8'(result_w[search_queue[0] % 32]);
          search_done_id = search_queue[0];
          void'(search_queue.pop_front());
        end
      end
      corr_busy <= (corr_left[0] > 0) | (corr_left[1] > 0) | corr_start;
      search_busy <= (search_queue.size() > 0);
    end else begin
      if (corr_start) begin
        fail("corr_start while the correlator clock is stopped");
      end
      if (sample_valid & ((corr_left[0] > 0) | (corr_left[1] > 0))) begin
        fail("correlator clock stopped during a correlation");
      end
    end
  end

  // sample stream checks
  bit stream_first = 1'b1;
  bit stream_check = 1'b1;
  int unsigned stream_origin = 0;
  int unsigned first_value = 0;
  logic [1:0] enable_history = '0;
  int enable_low_locked = 0;
  int words_passed = 0;
  int stream_errors = 0;

  always @(posedge clk_core) begin
    enable_history <= {enable_history[0], corr_clock_enable};
    if ((timing_state == 2'd2) & ~corr_clock_enable) begin
      enable_low_locked++;
    end
    if (run_start) begin
      stream_first = 1'b1;
      stream_check = 1'b1;
      sample_number = 0;
      words_passed = 0;
      corr_number = 0;
      corr_positions.delete();
    end else begin
      if (sample_valid) begin
        if (stream_first) begin
          stream_first = 1'b0;
          first_value = {20'd0, sample_data};
          stream_origin = afe_index - ((afe_index - first_value) % 4096);
          if (afe_index - stream_origin > 64) begin
            fail($sformatf("first sample after start is %0d samples old", afe_index - stream_origin));
          end
        end else if (stream_check & (sample_data != 12'((first_value + sample_number) % 4096))) begin
          if (stream_errors < 5) begin
            fail($sformatf("sample %0d is %0d, expected %0d", sample_number, sample_data, (first_value + sample_number) % 4096));
          end
          stream_errors++;
        end
        if (corr_start) begin
          corr_positions.push_back(sample_number);
          if (!(corr_clock_enable & enable_history[0] & enable_history[1])) begin
            fail("correlator clock enable not raised two cycles before corr_start");
          end
        end
        sample_number++;
      end
      if (dl_word_valid) begin
        if (stream_first & (words_passed == 0)) begin
          stream_first = 1'b0;
          first_value = {20'd0, dl_word_data[11:0]};
          stream_origin = afe_index - ((afe_index - first_value) % 4096);
          if (afe_index - stream_origin > 64) begin
            fail($sformatf("first sample after start is %0d samples old", afe_index - stream_origin));
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (stream_check & (dl_word_data[12*i +: 12] != 12'((first_value + 4 * words_passed + i) % 4096))) begin
            fail($sformatf("word %0d sample %0d is wrong", words_passed, i));
          end
        end
        words_passed++;
      end
    end
  end

  // Results that the framer takes, by correlation number within a run. Each
  // is taken at most once and only with search_done.
  bit result_taken [int];

  always @(posedge clk_core) begin
    if (run_start) begin
      result_taken.delete();
    end else if (search_taken) begin
      if (!search_done) begin
        fail("search_taken without search_done");
      end else if (result_taken.exists(search_done_id)) begin
        fail($sformatf("result %0d taken twice", search_done_id));
      end
      result_taken[search_done_id] = 1'b1;
    end
  end

  task automatic check_taken(input string name, input int count, input int not_taken [$]);
    for (int k = 0; k < count; k++) begin
      bit expected;
      expected = !(k inside {not_taken});
      if (expected && !result_taken.exists(k)) begin
        fail($sformatf("%s: result %0d not taken", name, k));
      end else if (!expected && result_taken.exists(k)) begin
        fail($sformatf("%s: result %0d taken", name, k));
      end
    end
  endtask

  // window announcements
  int expected_windows [$];
  int announced = 0;

  always @(posedge clk_core) begin
    if (dl_window_valid) begin
      if (announced >= expected_windows.size()) begin
        fail($sformatf("unexpected window announced at %0d", dl_window_start));
      end else begin
        if (dl_window_start != 10'(expected_windows[announced] % 1024)) begin
          fail($sformatf("window %0d starts at %0d, expected %0d", announced, dl_window_start, expected_windows[announced] % 1024));
        end
        if (4 * words_passed <= expected_windows[announced] + 511) begin
          fail($sformatf("window %0d announced before its last sample", announced));
        end
      end
      announced++;
    end
  end

  // event counters
  int start_changes = 0;
  int last_delta = 0;
  int weak_events = 0;
  int loss_events = 0;
  int overrun_events = 0;
  int sent_events = 0;

  always @(posedge clk_core) begin
    if (start_change) begin
      start_changes++;
      last_delta = int'($signed(start_delta));
    end
    if (weak_event) begin
      weak_events++;
    end
    if (loss_event) begin
      loss_events++;
    end
    if (overrun_event) begin
      overrun_events++;
    end
    if (window_sent) begin
      sent_events++;
    end
  end

  // FFT side: grant each request and take 128 beats
  bit consumer_on = 1'b1;
  int received = 0;
  int beat_in_window = 0;
  int stall_window = -1;
  int stall_beat = 0;
  int stall_length = 0;
  int overrun_windows = 0;

  task automatic take_window(input int expected_start, input bit check_data);
    int beat;
    int mismatches;
    int unsigned oldest_age;
    int unsigned newest_age;
    int stall_left;
    beat = 0;
    mismatches = 0;
    oldest_age = 0;
    newest_age = 0;
    stall_left = 0;
    repeat ($urandom % 4) @(negedge clk_core);
    win_grant = 1'b1;
    @(negedge clk_core);
    win_grant = 1'b0;
    while (beat < 128) begin
      if ((received == stall_window) & (beat == stall_beat) & (stall_left == 0) & (stall_length > 0)) begin
        stall_left = stall_length;
        stall_length = 0;
      end
      if (stall_left > 0) begin
        win_ready = 1'b0;
        stall_left--;
      end else begin
        win_ready = ($urandom % 10) != 0;
      end
      @(posedge clk_core);
      if (win_valid & win_ready) begin
        beat_in_window = beat;
        for (int i = 0; i < 4; i++) begin
          if (win_data[12*i +: 12] != 12'((first_value + expected_start + 4 * beat + i) % 4096)) begin
            mismatches++;
          end
        end
        // age of this beat's oldest sample and of the beat four later
        if (afe_index - (stream_origin + expected_start + 4 * beat) > oldest_age) begin
          oldest_age = afe_index - (stream_origin + expected_start + 4 * beat);
        end
        if ((beat <= 123) & (afe_index - (stream_origin + expected_start + 4 * beat + 16) > newest_age)) begin
          newest_age = afe_index - (stream_origin + expected_start + 4 * beat + 16);
        end
        if (win_last != (beat == 127)) begin
          fail($sformatf("win_last wrong at beat %0d", beat));
        end
        if (win_overrun & ~win_last) begin
          fail("win_overrun without win_last");
        end
        if (beat == 127) begin
          if (win_overrun) begin
            overrun_windows++;
            if (oldest_age <= 1016) begin
              fail($sformatf("window %0d marked overrun, oldest age %0d", received, oldest_age));
            end
          end else begin
            if (check_data & (mismatches != 0)) begin
              fail($sformatf("window %0d has %0d wrong samples", received, mismatches));
            end
            if (newest_age >= 1224) begin
              fail($sformatf("window %0d not marked overrun, age %0d", received, newest_age));
            end
          end
          $display("  window %0d start %0d sent%s", received, expected_start, win_overrun ? ", overrun" : "");
        end
        beat++;
      end
      @(negedge clk_core);
    end
    win_ready = 1'b0;
    received++;
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      if (win_request & consumer_on) begin
        if (received >= expected_windows.size()) begin
          fail("request for a window that is not expected");
          take_window(0, 1'b0);
        end else begin
          take_window(expected_windows[received], 1'b1);
        end
      end
    end
  end

  // direct delay line
  logic        direct_rst_n = 1'b1;
  logic        direct_clear = 1'b0;
  logic        direct_word_valid = 1'b0;
  logic [47:0] direct_word_data = '0;
  logic        direct_window_valid = 1'b0;
  logic [9:0]  direct_window_start = '0;
  logic        direct_request;
  logic        direct_grant = 1'b0;
  logic [47:0] direct_data;
  logic        direct_valid;
  logic        direct_ready = 1'b0;
  logic        direct_last;
  logic        direct_overrun;
  logic        direct_buffer_full;
  logic        direct_overrun_event;
  logic        direct_window_sent;
  int direct_words = 0;
  int direct_full_pulses = 0;
  int direct_overrun_pulses = 0;
  int direct_sent_pulses = 0;

  delay_line u_direct (
    .clk           (clk_core),
    .rst_n         (direct_rst_n),
    .scan_en       (1'b0),
    .clear         (direct_clear),
    .word_valid    (direct_word_valid),
    .word_data     (direct_word_data),
    .window_valid  (direct_window_valid),
    .window_start  (direct_window_start),
    .win_request   (direct_request),
    .win_grant     (direct_grant),
    .win_data      (direct_data),
    .win_valid     (direct_valid),
    .win_ready     (direct_ready),
    .win_last      (direct_last),
    .win_overrun   (direct_overrun),
    .buffer_full   (direct_buffer_full),
    .overrun_event (direct_overrun_event),
    .window_sent   (direct_window_sent)
  );

  // A word offered with clear belongs to the run that ends, so it is not
  // counted as lost to a full write buffer.
  logic direct_clear_q = 1'b0;

  always @(posedge clk_core) begin
    direct_clear_q <= direct_clear;
    if (direct_buffer_full & direct_clear_q) begin
      fail("write buffer full reported for the word offered with clear");
    end
    if (direct_buffer_full) begin
      direct_full_pulses++;
    end
    if (direct_overrun_event) begin
      direct_overrun_pulses++;
    end
    if (direct_window_sent) begin
      direct_sent_pulses++;
    end
  end

  task automatic direct_push(input int count, input int spacing);
    for (int n = 0; n < count; n++) begin
      direct_word_valid = 1'b1;
      for (int i = 0; i < 4; i++) begin
        direct_word_data[12*i +: 12] = 12'((4 * direct_words + i) % 4096);
      end
      direct_words++;
      @(negedge clk_core);
      direct_word_valid = 1'b0;
      repeat (spacing - 1) @(negedge clk_core);
    end
  endtask

  task automatic direct_announce(input int start);
    direct_window_valid = 1'b1;
    direct_window_start = 10'(start % 1024);
    @(negedge clk_core);
    direct_window_valid = 1'b0;
  endtask

  // Take one window from the direct delay line. With words_during > 0 a word
  // is pushed in every cycle of the transfer as well, and the reads may wait
  // for the writes, so the caller judges the gaps.
  task automatic direct_take(input int start, input bit expect_overrun, input int clear_at_beat, input int words_during,
                             output int gaps_seen);
    int beat;
    int mismatches;
    int gaps;
    bit started;
    int wait_cycles;
    int words_pushed;
    words_pushed = words_during;
    beat = 0;
    mismatches = 0;
    gaps = 0;
    started = 1'b0;
    wait_cycles = 0;
    if (!expect_overrun) begin
      while (!direct_request & (wait_cycles < 200)) begin
        @(negedge clk_core);
        wait_cycles++;
      end
      if (!direct_request) begin
        fail("direct delay line raised no request");
      end
    end
    direct_grant = 1'b1;
    direct_ready = 1'b1;
    @(negedge clk_core);
    direct_grant = 1'b0;
    while (beat < 128) begin
      direct_clear = (beat == clear_at_beat) & direct_valid;
      if (words_during > 0) begin
        direct_word_valid = 1'b1;
        for (int i = 0; i < 4; i++) begin
          direct_word_data[12*i +: 12] = 12'((4 * direct_words + i) % 4096);
        end
        direct_words++;
        words_during--;
      end else begin
        direct_word_valid = 1'b0;
      end
      @(posedge clk_core);
      if (direct_valid) begin
        started = 1'b1;
        for (int i = 0; i < 4; i++) begin
          if (direct_data[12*i +: 12] != 12'((start + 4 * beat + i) % 4096)) begin
            mismatches++;
          end
        end
        if (direct_last != (beat == 127)) begin
          fail($sformatf("direct win_last wrong at beat %0d", beat));
        end
        if ((beat == 127) & (direct_overrun != expect_overrun)) begin
          fail($sformatf("direct window at %0d: overrun %0d, expected %0d", start, direct_overrun, expect_overrun));
        end
        beat++;
      end else if (started) begin
        gaps++;
      end
      @(negedge clk_core);
    end
    direct_clear = 1'b0;
    direct_word_valid = 1'b0;
    direct_ready = 1'b0;
    if (!expect_overrun & (mismatches != 0)) begin
      fail($sformatf("direct window at %0d has %0d wrong samples", start, mismatches));
    end
    if (!expect_overrun & (gaps != 0) & (words_pushed == 0)) begin
      fail($sformatf("direct window at %0d has %0d gaps with ready high", start, gaps));
    end
    gaps_seen = gaps;
    $display("  direct window at %0d: 128 beats, %0d gaps, overrun %0d", start, gaps, expect_overrun);
  endtask

  // test steps
  task automatic start_run();
    @(negedge clk_core);
    run_start = 1'b1;
    @(negedge clk_core);
    run_start = 1'b0;
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = sample_number + count;
    while (sample_number < target) begin
      @(posedge clk_core);
    end
  endtask

  // Lock on the last symbol of a period, which the framer has lengthened
  // before its result came. The data symbols must start at its nominal end.
  task automatic lock_at_period_end(input string name, input int latency, input int expected [$]);
    search_cycles = latency;
    set_result(5'd3, 5000, 16, 5);
    expected_windows.delete();
    for (int j = 1; j <= 3; j++) begin
      expected_windows.push_back(1632 + 544 * j + 20);
    end
    received = 0;
    announced = 0;
    start_run();
    wait (received == 3);
    wait (corr_positions.size() == expected.size());
    run_clear = 1'b1;
    @(negedge clk_core);
    run_clear = 1'b0;
    foreach (expected[k]) begin
      if (corr_positions[k] != expected[k]) begin
        fail($sformatf("%s: correlation %0d at sample %0d, expected %0d", name, k, corr_positions[k], expected[k]));
      end
    end
    if ((timing_p != 6'd16) | (timing_s != 6'd5) | (timing_w != 8'd20)) begin
      fail($sformatf("%s: lock gave P %0d s %0d w %0d", name, timing_p, timing_s, timing_w));
    end
    if (start_changes != 1) begin
      fail($sformatf("%s: %0d start changes", name, start_changes));
    end
    check_taken(name, 5, '{4});
    repeat (3) @(negedge clk_core);
    if (timing_state != 2'd0) begin
      fail($sformatf("%s: run bit cleared but the lane did not stop", name));
    end
    search_cycles = 250;
    set_result(5'd3, 100, 16, 2);
  endtask

  task automatic check_positions(input string name, input int count);
    for (int k = 0; k < count; k++) begin
      if (k >= corr_positions.size()) begin
        fail($sformatf("%s: correlation %0d missing", name, k));
      end else if (corr_positions[k] != 544 * k) begin
        fail($sformatf("%s: correlation %0d at sample %0d, expected %0d", name, k, corr_positions[k], 544 * k));
      end
    end
  endtask

  initial begin : main
    int symbol_start;
    int loss_before;
    int full_before;
    int gaps;
    int waited;
    int positions [9];

    $display("timing units: reset");
    for (int k = 0; k < 32; k++) begin
      set_result(5'(k), 0, 8, 0);
    end
    repeat (5) @(negedge clk_core);
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    direct_rst_n = 1'b1;
    repeat (20) @(negedge clk_core);

    // acquisition, lock and tracking
    $display("timing units: acquisition with one boundary move, then lock");
    set_result(5'd0, 100, 16, 2);
    set_result(5'd1, 100, 16, 2);
    set_result(5'd2, 100, 16, 2);
    set_result(5'd3, 100, 16, 2);
    set_result(5'd4, 5000, 16, 4);
    set_result(5'd5, 5000, 16, 9);
    set_result(5'd6, 5000, 16, 7);
    set_result(5'd7, 100, 16, 12);
    set_result(5'd8, 5000, 16, 7);
    positions = '{0, 544, 1088, 1632, 2208, 2752, 4384, 6560, 8736};
    for (int j = 5; j <= 18; j++) begin
      symbol_start = 2752 + (j - 5) * 544;
      if ((j - 5) % 4 != 3) begin
        expected_windows.push_back(symbol_start + ((j < 8) ? 19 : 22));
      end
    end
    stall_window = 1;
    stall_beat = 64;
    stall_length = 250;
    start_run();
    wait (corr_positions.size() == 6);
    wait_samples(400);
    if (timing_state != 2'd2) begin
      fail("no lock after the fifth correlation");
    end
    if ((timing_p != 6'd16) | (timing_s != 6'd4) | (timing_w != 8'd19)) begin
      fail($sformatf("lock gave P %0d s %0d w %0d", timing_p, timing_s, timing_w));
    end
    wait (received == 3);
    $display("timing units: long stall in window 4");
    stall_window = 4;
    stall_beat = 10;
    stall_length = 1500;
    wait (received == 10);
    repeat (2) @(negedge clk_core);
    for (int k = 0; k < 9; k++) begin
      if (corr_positions[k] != positions[k]) begin
        fail($sformatf("correlation %0d at sample %0d, expected %0d", k, corr_positions[k], positions[k]));
      end
    end
    if ((start_changes != 1) | (last_delta != 3)) begin
      fail($sformatf("%0d start changes, last delta %0d", start_changes, last_delta));
    end
    if (weak_events != 1) begin
      fail($sformatf("%0d weak events", weak_events));
    end
    if (timing_w != 8'd22) begin
      fail($sformatf("w is %0d after tracking", timing_w));
    end
    if (overrun_windows == 0) begin
      fail("the long stall gave no overrun");
    end
    if ((overrun_events != overrun_windows) | (sent_events != received - overrun_windows)) begin
      fail($sformatf("%0d overrun and %0d sent events for %0d windows", overrun_events, sent_events, received));
    end
    if (enable_low_locked == 0) begin
      fail("correlator clock never stopped while locked");
    end

    // The symbol after the lock symbol was already correlating at the lock,
    // so its result is not taken. Weak sync symbols are taken.
    check_taken("acquisition and tracking", 9, '{5});

    // clk_smp reset alone in the middle of a window transfer
    $display("timing units: clk_smp reset alone during a window transfer");
    wait ((received == 10) & (beat_in_window == 40));
    loss_before = loss_events;
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    repeat (20) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    wait (received == 11);
    repeat (200) @(negedge clk_core);
    if (loss_events != loss_before + 1) begin
      fail("no loss of timing after the clk_smp reset");
    end
    if ((timing_state != 2'd0) | ctrl_run) begin
      fail("lane still running after loss of timing");
    end
    if (win_request) begin
      fail("window requested after loss of timing");
    end
    expected_windows.delete();
    received = 0;
    announced = 0;
    start_run();
    wait_samples(1200);
    check_positions("restart after clk_smp reset", 3);

    // clk_core reset alone, then a start in the first cycle after it
    $display("timing units: clk_core reset alone, start in the first cycle after");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge core_rst_n);
    @(negedge clk_core);
    run_start = 1'b1;
    @(negedge clk_core);
    run_start = 1'b0;
    wait_samples(1200);
    check_positions("start after clk_core reset", 3);

    // both resets together
    $display("timing units: both resets together");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    repeat (20) @(negedge clk_smp);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    @(posedge core_rst_n);
    @(negedge clk_core);
    run_start = 1'b1;
    @(negedge clk_core);
    run_start = 1'b0;
    wait_samples(1200);
    check_positions("start after both resets", 3);

    // FIFO overflow while running
    $display("timing units: FIFO overflow while running");
    // The framer may pass a word or two after the gap before the overflow
    // crosses to it, so the stream is not checked until the next start.
    loss_before = loss_events;
    stream_check = 1'b0;
    force fifo_pop = 1'b0;
    repeat (100) @(negedge clk_core);
    release fifo_pop;
    repeat (20) @(negedge clk_core);
    if ((loss_events != loss_before + 1) | (timing_state != 2'd0)) begin
      fail("no loss of timing after a FIFO overflow");
    end
    start_run();
    wait_samples(1200);
    check_positions("start after the overflow", 3);

    // stop by a write of 0, then a clk_smp reset while idle
    $display("timing units: stop, then clk_smp reset while idle");
    loss_before = loss_events;
    run_clear = 1'b1;
    @(negedge clk_core);
    run_clear = 1'b0;
    repeat (3) @(negedge clk_core);
    if (timing_state != 2'd0) begin
      fail("run bit cleared but the lane did not stop");
    end
    rst_smp_n = 1'b0;
    repeat (20) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    repeat (100) @(negedge clk_core);
    if (loss_events != loss_before) begin
      fail("loss of timing reported while idle");
    end

    // lock on the last symbol of a period, with the result after and within the lengthened part
    $display("timing units: lock on the last symbol of a period, result after its lengthened end");
    lock_at_period_end("late result", 250, '{0, 544, 1088, 1632, 2208, 3808});
    $display("timing units: lock on the last symbol of a period, result within its lengthened end");
    lock_at_period_end("early result", 20, '{0, 544, 1088, 1632, 3808});

    // delay line on its own
    $display("timing units: delay line, unaligned window");
    direct_push(300, 2);
    direct_announce(602);
    direct_take(602, 1'b0, -1, 0, gaps);
    repeat (2) @(negedge clk_core);
    if (direct_sent_pulses != 1) begin
      fail("no window_sent pulse");
    end

    // Reads wait while the write buffer holds 36 words or more. Words in
    // every cycle of the read fill it to 36 after about 36 cycles, and each
    // later word then takes a cycle from the reads.
    $display("timing units: delay line, a word in every cycle of a window read");
    direct_push(28, 2);
    direct_announce(800);
    direct_take(800, 1'b0, -1, 60, gaps);
    if ((gaps < 60 - 37) | (gaps > 60 - 34)) begin
      fail($sformatf("%0d gaps while 60 words came in the first 60 cycles of the read, expected one for each word from the 36th on", gaps));
    end
    if (direct_full_pulses != 0) begin
      fail("write buffer full reported, though reads wait for the writes");
    end
    $display("timing units: delay line, grant without a window");
    repeat (10) @(negedge clk_core);
    direct_take(0, 1'b1, -1, 0, gaps);
    repeat (2) @(negedge clk_core);
    if (direct_overrun_pulses != 1) begin
      fail("no overrun event for the empty grant");
    end
    $display("timing units: delay line, clear during a granted window");
    direct_clear = 1'b1;
    @(negedge clk_core);
    direct_clear = 1'b0;
    direct_words = 0;
    direct_push(130, 2);
    direct_announce(4);
    direct_take(4, 1'b0, 5, 0, gaps);
    repeat (10) @(negedge clk_core);
    if (direct_request) begin
      fail("request after the window taken");
    end
    $display("timing units: delay line, clear with a word while reads wait for the writes");
    direct_clear = 1'b1;
    @(negedge clk_core);
    direct_clear = 1'b0;
    direct_words = 0;
    direct_push(130, 2);
    direct_announce(4);
    full_before = direct_full_pulses;
    direct_take(4, 1'b0, 100, 110, gaps);
    if (gaps == 0) begin
      fail("reads never waited while a word came in every cycle");
    end
    if (direct_full_pulses != full_before) begin
      fail("write buffer full reported, though reads wait for the writes");
    end

    // The clear empties the window queue, so the request must be low in the
    // clear cycle itself, or an arbiter grants on it a cycle later.
    $display("timing units: delay line, request low in the cycle of a clear");
    direct_clear = 1'b1;
    @(negedge clk_core);
    direct_clear = 1'b0;
    direct_words = 0;
    direct_push(130, 2);
    direct_announce(4);
    waited = 0;
    while (!direct_request & (waited < 200)) begin
      @(negedge clk_core);
      waited++;
    end
    if (!direct_request) begin
      fail("direct delay line raised no request");
    end
    direct_clear = 1'b1;
    @(posedge clk_core);
    if (direct_request) begin
      fail("request high in the cycle of a clear");
    end
    @(negedge clk_core);
    direct_clear = 1'b0;
    repeat (10) @(negedge clk_core);
    if (direct_request) begin
      fail("request after a clear emptied the queue");
    end

    if (errors == 0) begin
      $display("timing units: PASS");
    end else begin
      $display("timing units: FAIL, %0d errors", errors);
      $fatal(1, "timing units testbench failed");
    end
    $finish;
  end

  // Assert the resets by an edge after time 0, so that every asynchronous
  // reset acts before the first clock edge whatever the start state.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    direct_rst_n = 1'b0;
  end

  // time limit
  initial begin
    #400us;
    $fatal(1, "timing units testbench timed out");
  end

endmodule
