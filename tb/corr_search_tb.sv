// Correlator and search unit bench

module corr_search_tb;

  import str_model_pkg::*;

  localparam int LAGS = 24;
  localparam int CORRELATION_SAMPLES = CORE_SAMPLES + LAGS - 1;
  localparam int FIRST_FINAL = CORE_SAMPLES - 1;
  localparam int SETTINGS_SAMPLE = 64;
  localparam int CHIP_OFFSET = 48;

  // limits of the port description
  localparam int DONE_LIMIT = 55;
  localparam int LAG_LATENCY_LIMIT = 4;
  localparam int CORR_DONE_LIMIT = 4;
  localparam int IDLE_LIMIT = 4;

  // Busy is checked from the second cycle after corr_start, because in the
  // lane the framer holds the correlator gate open over a correlation's start.
  localparam int BUSY_LEAD = 2;

  localparam int ORDINARY_CORRELATIONS = 40;
  localparam int ABORTS = 5;
  localparam longint CYCLE_LIMIT = 600000;

  typedef enum int {
    CHANNEL,
    SATURATED,
    FULL_SCALE,
    SILENT,
    NOISE,
    CONSTANT
  } stimulus_t;

  typedef enum int {
    FULL_RATE,
    AFE_RATE,
    SHORT_GAPS,
    LONG_GAPS
  } pacing_t;

  typedef enum int {
    TIGHT,
    BACK_TO_BACK,
    EXTENDED,
    LOOSE
  } spacing_t;

  // One correlation as the bench sent it
  class correlation_record;
    int id;
    string label;
    longint first;
    longint cut;
    int seed;
    int shift;
    int threshold;
    logic [CORE_SAMPLES-1:0] signs;
    longint done_cycle;
    int lags_seen;
    int lag_errors;
    bit busy_lost;
    bit result_seen;
  endclass

  typedef struct {
    int id;
    int lag;
    int value;
    bit optional;
    longint cycle;
  } lag_entry_t;

  typedef struct {
    int id;
    longint done_cycle;
    int prefix;
    int start;
    int window;
    int peak;
  } result_entry_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Unit inputs
  logic        sample_valid = 1'b0;
  logic [11:0] sample_data = '0;
  logic        corr_start = 1'b0;
  logic [14:0] seed = '0;
  logic        run_start = 1'b0;
  logic [3:0]  shift = '0;
  logic [7:0]  threshold = '0;

  // Unit outputs
  logic        corr_busy;
  logic        corr_done;
  logic        lag_valid;
  logic        lag_first;
  logic [20:0] lag_value;
  logic        search_busy;
  logic        search_done;
  logic [5:0]  search_p;
  logic [5:0]  search_s;
  logic [7:0]  search_w;
  logic [17:0] search_peak;

  lag_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .corr_start   (corr_start),
    .seed         (seed),
    .corr_busy    (corr_busy),
    .corr_done    (corr_done),
    .lag_valid    (lag_valid),
    .lag_first    (lag_first),
    .lag_value    (lag_value)
  );

  window_search #(
    .LAGS (LAGS)
  ) u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .run_start    (run_start),
    .lag_valid    (lag_valid),
    .lag_first    (lag_first),
    .lag_value    (lag_value),
    .corr_done    (corr_done),
    .shift        (shift),
    .threshold    (threshold),
    .search_busy  (search_busy),
    .search_done  (search_done),
    .search_p     (search_p),
    .search_s     (search_s),
    .search_w     (search_w),
    .search_peak  (search_peak)
  );

  // Check counts
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Bench random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int count);
    return int'(random_word() % count);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Samples and correlations sent
  str_stream fed = new();
  correlation_record correlations[$];
  int chips[CORRELATION_SAMPLES + 2 * CHIP_OFFSET];
  int symbol[CORRELATION_SAMPLES];

  // Monitor state
  longint now = 0;
  longint accepted = 0;
  int started = 0;
  lag_entry_t expected_lags[$];
  result_entry_t expected_results[$];
  correlation_record ending;
  longint ending_cycle = 0;
  int lag_latency = -1;
  int done_latency_min = 1000;
  int done_latency_max = -1;
  bit cut_open = 1'b0;
  int cut_id = -1;
  bit spare_allowed = 1'b0;
  int unexpected_dones = 0;
  int cleared_searches = 0;
  correlation_record busy_record;
  longint busy_from = 0;
  longint idle_check_at = 0;
  int idle_reference = 0;
  string idle_reason;

  // c(l) of one correlation over the samples fed so far
  function automatic int lag_sum(correlation_record record, int lag);
    int sum;
    sum = 0;
    for (int n = 0; n < CORE_SAMPLES; n++) begin
      int x;
      x = fed.at(record.first + n + lag);
      if (record.signs[n])
        sum -= x;
      else
        sum += x;
    end
    return sum;
  endfunction

  // Samples, corr_start and the due lags
  function automatic void watch_samples();
    if (!sample_valid)
      return;

    if (int'($signed(sample_data)) != fed.at(accepted))
      check(1'b0, $sformatf("bench: sample %0d taken as %0d, sent %0d", accepted, $signed(sample_data), fed.at(accepted)));

    if (corr_start) begin
      if (started < correlations.size() && correlations[started].first == accepted) begin
        correlation_record record;
        record = correlations[started];
        if (int'(seed) != record.seed)
          check(1'b0, $sformatf("bench: corr %0d started with seed %0d", record.id, seed));
        busy_record = record;
        busy_from = now + BUSY_LEAD;
        started++;
      end else begin
        check(1'b0, $sformatf("bench: corr_start at sample %0d that no correlation has", accepted));
      end
    end

    for (int i = (started > 3 ? started - 3 : 0); i < started; i++) begin
      correlation_record record;
      int lag;
      record = correlations[i];
      lag = int'(accepted - record.first) - FIRST_FINAL;
      if (lag >= 0 && lag < LAGS) begin
        lag_entry_t entry;
        entry.id = record.id;
        entry.lag = lag;
        entry.value = lag_sum(record, lag);
        entry.optional = (record.cut >= 0) && (accepted >= record.cut);
        entry.cycle = now;
        expected_lags.push_back(entry);
      end
    end

    accepted++;
  endfunction

  // Lag stream against c(l)
  function automatic void watch_lags();
    bit taken;
    int got;

    // drop lags that did not come
    while (expected_lags.size() > 0 && now > expected_lags[0].cycle + LAG_LATENCY_LIMIT) begin
      lag_entry_t entry;
      entry = expected_lags.pop_front();
      if (!entry.optional) begin
        correlations[entry.id].lag_errors++;
        check(1'b0, $sformatf("corr %0d lag %0d: not streamed within %0d cycles of its last sample", entry.id, entry.lag, LAG_LATENCY_LIMIT));
        if (entry.lag == LAGS - 1)
          correlations[entry.id].done_cycle = -1;
      end
    end

    if (!lag_valid)
      return;

    // Lags of a cut correlation that complete on the next run's samples may
    // come or not, so they are taken in order when they match and skipped
    // otherwise.
    taken = 1'b0;
    while (expected_lags.size() > 0 && expected_lags[0].optional) begin
      lag_entry_t entry;
      entry = expected_lags.pop_front();
      if (lag_first == (entry.lag == 0)) begin
        taken = 1'b1;
        break;
      end
    end
    if (taken)
      return;

    if (expected_lags.size() == 0) begin
      check(1'b0, $sformatf("lag_valid in cycle %0d with no lag due (lag_first %0b, value %0d)", now, lag_first, $signed(lag_value)));
      return;
    end

    begin
      lag_entry_t entry;
      correlation_record record;
      int latency;
      entry = expected_lags.pop_front();
      record = correlations[entry.id];
      got = int'($signed(lag_value));
      latency = int'(now - entry.cycle);
      record.lags_seen++;
      if (lag_first != (entry.lag == 0)) begin
        record.lag_errors++;
        check(1'b0, $sformatf("corr %0d lag %0d: lag_first %0b", record.id, entry.lag, lag_first));
      end
      if (got != entry.value) begin
        record.lag_errors++;
        if (record.lag_errors <= 4)
          check(1'b0, $sformatf("corr %0d lag %0d: value %0d, expected %0d", record.id, entry.lag, got, entry.value));
      end
      if (lag_latency < 0) begin
        lag_latency = latency;
        $display("lag stream: lag %0d of corr %0d came %0d cycles after its last sample", entry.lag, record.id, latency);
      end else if (latency != lag_latency) begin
        record.lag_errors++;
        check(1'b0, $sformatf("corr %0d lag %0d: streamed %0d cycles after its last sample, the others %0d", record.id, entry.lag, latency, lag_latency));
      end
      if (entry.lag == 0 && cut_open && record.id > cut_id) begin
        cut_open = 1'b0;
        spare_allowed = 1'b0;
      end
      if (entry.lag == LAGS - 1) begin
        ending = record;
        ending_cycle = now;
      end
    end
  endfunction

  // corr_done after the last lag
  function automatic void watch_corr_done();
    if (ending != null && now > ending_cycle + CORR_DONE_LIMIT) begin
      check(1'b0, $sformatf("corr %0d: no corr_done within %0d cycles of lag %0d", ending.id, CORR_DONE_LIMIT, LAGS - 1));
      ending = null;
    end

    if (!corr_done)
      return;

    if (ending != null) begin
      correlation_record record;
      str_search model;
      result_entry_t result;
      record = ending;
      ending = null;
      record.done_cycle = now;
      check(record.lag_errors == 0 && record.lags_seen == LAGS,
            $sformatf("corr %0d lag stream: %0d lags in order, %0d differ from c(l), corr_done at lag %0d + %0d",
                      record.id, record.lags_seen, record.lag_errors, LAGS - 1, now - ending_cycle));
      model = new(LAGS, record.shift, record.threshold);
      model.run(fed, record.first, record.signs);
      result.id = record.id;
      result.done_cycle = now;
      result.prefix = model.prefix;
      result.start = model.start;
      result.window = model.window;
      result.peak = model.peak;
      expected_results.push_back(result);
    end else if (cut_open) begin
      $display("corr_done in cycle %0d from the cut correlation %0d", now, cut_id);
    end else begin
      check(1'b0, $sformatf("corr_done in cycle %0d with no correlation ending", now));
    end
  endfunction

  // search_done against the model's result
  function automatic void watch_results();
    if (expected_results.size() > 0 && now > expected_results[0].done_cycle + DONE_LIMIT) begin
      result_entry_t result;
      result = expected_results.pop_front();
      check(1'b0, $sformatf("corr %0d: no search_done by corr_done + %0d", result.id, DONE_LIMIT));
      if (busy_record != null && busy_record.id == result.id)
        busy_from = 0;
    end

    if (!search_done)
      return;

    if (expected_results.size() > 0) begin
      result_entry_t result;
      correlation_record record;
      int latency;
      bit equal;
      result = expected_results.pop_front();
      record = correlations[result.id];
      record.result_seen = 1'b1;
      latency = int'(now - result.done_cycle);
      equal = (int'(search_p) == result.prefix) && (int'(search_s) == result.start)
            && (int'(search_w) == result.window) && (int'(search_peak) == result.peak);
      check(equal && latency >= 1 && latency <= DONE_LIMIT,
            $sformatf("corr %0d result: P %0d s %0d w %0d peak %0d, search_done at corr_done + %0d",
                      record.id, search_p, search_s, search_w, search_peak, latency));
      if (!equal)
        $display("     expected P %0d s %0d w %0d peak %0d (%s, shift %0d, threshold %0d, seed %0d)",
                 result.prefix, result.start, result.window, result.peak, record.label, record.shift, record.threshold, record.seed);
      if (latency < done_latency_min)
        done_latency_min = latency;
      if (latency > done_latency_max)
        done_latency_max = latency;
      check(!record.busy_lost, $sformatf("corr %0d: busy from start to search_done", record.id));
      if (busy_record != null && busy_record.id == record.id) begin
        busy_from = 0;
        if (!cut_open) begin
          idle_check_at = now + IDLE_LIMIT;
          idle_reference = started;
          idle_reason = $sformatf("corr %0d: both units idle %0d cycles after search_done", record.id, IDLE_LIMIT);
        end
      end
    end else if (cut_open && spare_allowed) begin
      spare_allowed = 1'b0;
      $display("search_done in cycle %0d from the restarted correlation %0d", now, cut_id);
    end else begin
      unexpected_dones++;
      check(1'b0, $sformatf("search_done in cycle %0d with no result due (P %0d s %0d w %0d peak %0d)",
                            now, search_p, search_s, search_w, search_peak));
    end
  endfunction

  // run_start clears the search
  function automatic void watch_run_start();
    if (!run_start)
      return;
    while (expected_results.size() > 0) begin
      result_entry_t result;
      result = expected_results.pop_front();
      cleared_searches++;
      $display("corr %0d: search cleared by run_start at corr_done + %0d", result.id, now - result.done_cycle);
    end
    busy_from = 0;
    if (!cut_open) begin
      idle_check_at = now + IDLE_LIMIT;
      idle_reference = started;
      idle_reason = $sformatf("both units idle %0d cycles after run_start in cycle %0d", IDLE_LIMIT, now);
    end
  endfunction

  // Busy over each correlation and search, idle after it
  function automatic void watch_busy();
    if (busy_from != 0 && now >= busy_from && !(corr_busy || search_busy) && busy_record != null && !busy_record.busy_lost) begin
      busy_record.busy_lost = 1'b1;
      $display("corr %0d: corr_busy and search_busy low in cycle %0d", busy_record.id, now);
    end
    if (idle_check_at != 0 && now == idle_check_at) begin
      if (started == idle_reference)
        check(!corr_busy && !search_busy, $sformatf("%s (corr_busy %0b, search_busy %0b)", idle_reason, corr_busy, search_busy));
      idle_check_at = 0;
    end
  endfunction

  always @(posedge clk) begin
    now++;
    if (rst_n) begin
      watch_samples();
      watch_lags();
      watch_corr_done();
      watch_results();
      watch_run_start();
      watch_busy();
    end
    if (now > CYCLE_LIMIT) begin
      check(1'b0, $sformatf("bench ran past %0d cycles", CYCLE_LIMIT));
      finish();
    end
  end

  // Idle and sample cycles, driven at the falling edge
  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      sample_valid = 1'b0;
      corr_start = 1'b0;
      run_start = 1'b0;
      sample_data = 12'(random_word());
    end
  endtask

  function automatic int next_gap(pacing_t pacing);
    case (pacing)
      FULL_RATE: return 0;
      AFE_RATE: return (random_below(16) == 0) ? random_range(1, 2) : 0;
      SHORT_GAPS: return (random_below(3) == 0) ? random_range(1, 6) : 0;
      default: begin
        if (random_below(24) == 0)
          return random_range(10, 80);
        return (random_below(8) == 0) ? random_range(1, 3) : 0;
      end
    endcase
  endfunction

  task automatic send_sample(int value, bit start, int start_seed, pacing_t pacing);
    idle(next_gap(pacing));
    @(negedge clk);
    sample_valid = 1'b1;
    sample_data = 12'(value);
    corr_start = start;
    run_start = 1'b0;
    if (start)
      seed = 15'(start_seed);
    else if (random_below(128) == 0)
      seed = 15'(random_word());
    fed.push(value);
  endtask

  // Wait between edges until a cycle, or until a correlation's corr_done,
  // so that the next drive lands in the cycle after it
  task automatic wait_for(longint cycle, int limit, correlation_record record);
    longint last_cycle;
    last_cycle = (record != null) ? now + limit : cycle;
    while (now < last_cycle && (record == null || record.done_cycle == 0)) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic pulse_run_start();
    @(negedge clk);
    sample_valid = 1'b0;
    corr_start = 1'b0;
    run_start = 1'b1;
    idle(1);
  endtask

  // Stimulus of one correlation
  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int chip(int index);
    return chips[index + CHIP_OFFSET];
  endfunction

  function automatic int largest_correlation(correlation_record record);
    int largest;
    largest = 0;
    for (int l = 0; l < LAGS; l++) begin
      int sum;
      sum = 0;
      for (int n = 0; n < CORE_SAMPLES; n++)
        sum += record.signs[n] ? -symbol[n + l] : symbol[n + l];
      if (sum < 0)
        sum = -sum;
      if (sum > largest)
        largest = sum;
    end
    return largest;
  endfunction

  function automatic void build_symbol(correlation_record record, stimulus_t kind);
    int taps[20];
    int envelope;
    int tap_count;
    int delay;
    int amplitude;
    int noise;
    int polarity;
    int level;

    // training signs with random data around them
    for (int i = 0; i < $size(chips); i++) begin
      int n;
      n = i - CHIP_OFFSET;
      if (n >= 0 && n < CORE_SAMPLES)
        chips[i] = record.signs[n] ? -1 : 1;
      else
        chips[i] = random_below(2) ? -1 : 1;
    end

    // impulse response with one full tap and a decaying tail
    tap_count = (random_below(2) == 0) ? random_range(1, 6) : random_range(7, 20);
    envelope = 256;
    for (int j = 0; j < 20; j++) begin
      taps[j] = (j < tap_count) ? random_range(-envelope, envelope) : 0;
      envelope = (envelope * random_range(170, 250)) / 256;
    end
    taps[random_below((tap_count + 1) / 2)] = random_below(2) ? 256 : -256;
    delay = random_range(0, LAGS - 1);
    polarity = random_below(2) ? 1 : -1;
    noise = random_range(0, 48);
    amplitude = (kind == SATURATED) ? random_range(1500, 4000) : random_range(48, 1400);
    level = random_range(-2048, 2047);

    for (int i = 0; i < CORRELATION_SAMPLES; i++) begin
      int value;
      case (kind)
        CHANNEL, SATURATED: begin
          int sum;
          sum = 0;
          for (int j = 0; j < tap_count; j++)
            sum += taps[j] * chip(i - delay - j);
          value = clip12((amplitude * sum) / 256 + random_range(-noise, noise));
        end
        FULL_SCALE: value = (chip(i - delay) * polarity > 0) ? 2047 : -2048;
        SILENT: value = (random_below(8) == 0) ? random_range(-1, 1) : 0;
        NOISE: value = random_range(-2048, 2047);
        default: value = level;
      endcase
      symbol[i] = value;
    end
  endfunction

  function automatic int pick_threshold();
    case (random_below(12))
      0: return 0;
      1: return 1;
      2: return 128;
      3: return 192;
      4: return 224;
      5: return 240;
      6: return 250;
      7: return 255;
      default: return random_range(0, 255);
    endcase
  endfunction

  // Shift near the one that puts the largest lag at 511, and sometimes any
  function automatic int pick_shift(int largest);
    int natural_shift;
    natural_shift = 0;
    while (natural_shift < 15 && (largest >> natural_shift) > 511)
      natural_shift++;
    if (random_below(5) == 0)
      return random_range(0, 15);
    natural_shift += random_range(-3, 2);
    if (natural_shift < 0)
      return 0;
    if (natural_shift > 15)
      return 15;
    return natural_shift;
  endfunction

  function automatic correlation_record new_correlation(stimulus_t kind, string label);
    correlation_record record;
    record = new();
    record.id = correlations.size();
    record.cut = -1;
    case (random_below(8))
      0: record.seed = 0;
      1: record.seed = 15'h7fff;
      default: record.seed = random_range(0, 32767);
    endcase
    record.signs = training_signs(record.seed);
    build_symbol(record, kind);
    record.shift = pick_shift(largest_correlation(record));
    record.threshold = pick_threshold();
    record.label = $sformatf("%s %s", label, kind.name());
    return record;
  endfunction

  // Feed one correlation, up to its cut if it has one
  task automatic send_correlation(correlation_record record, pacing_t pacing);
    int last;
    record.first = fed.size();
    correlations.push_back(record);
    last = (record.cut >= 0) ? int'(record.cut - record.first) : CORRELATION_SAMPLES;
    $display("corr %0d: %s, seed %0d, shift %0d, threshold %0d, %s, from sample %0d%s",
             record.id, record.label, record.seed, record.shift, record.threshold, pacing.name(), record.first,
             (record.cut >= 0) ? $sformatf(", stopped at its sample %0d", last) : "");
    for (int n = 0; n < last; n++) begin
      send_sample(symbol[n], n == 0, record.seed, pacing);

      // Change the settings only while no search runs, because the model
      // takes one value for a whole search.
      if (n == SETTINGS_SAMPLE) begin
        shift = 4'(record.shift);
        threshold = 8'(record.threshold);
      end
    end
  endtask

  task automatic send_filler(int count, pacing_t pacing);
    for (int n = 0; n < count; n++)
      send_sample(random_range(-300, 300), 1'b0, 0, pacing);
  endtask

  function automatic pacing_t pick_pacing();
    case (random_below(6))
      0: return FULL_RATE;
      1, 2: return AFE_RATE;
      3, 4: return SHORT_GAPS;
      default: return LONG_GAPS;
    endcase
  endfunction

  function automatic stimulus_t pick_stimulus();
    case (random_below(12))
      0, 1, 2, 3, 4: return CHANNEL;
      5, 6: return SATURATED;
      7: return FULL_SCALE;
      8: return SILENT;
      9: return NOISE;
      default: return CONSTANT;
    endcase
  endfunction

  // Samples between one correlation start and the next, past the last lag
  function automatic int spacing_samples(spacing_t spacing);
    case (spacing)
      TIGHT: return 0;
      BACK_TO_BACK: return SYMBOL_SAMPLES - CORRELATION_SAMPLES;
      EXTENDED: return SYMBOL_SAMPLES + LAGS - CORRELATION_SAMPLES;
      default: return random_range(10, 200);
    endcase
  endfunction

  task automatic finish();
    $display("search_done came %0d to %0d cycles after corr_done; %0d searches cleared by run_start",
             done_latency_min, done_latency_max, cleared_searches);
    $display("corr_search: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "corr_search: bench failed");
    $finish;
  endtask

  // Ordinary correlations, spaced as the framer and a loose host give them
  task automatic ordinary_correlations();
    $display("ordinary correlations: %0d", ORDINARY_CORRELATIONS);
    for (int i = 0; i < ORDINARY_CORRELATIONS; i++) begin
      correlation_record record;
      spacing_t spacing;
      pacing_t pacing;
      record = new_correlation((i < 6) ? stimulus_t'(i) : pick_stimulus(), "ordinary");
      pacing = (i % 8 == 7) ? FULL_RATE : pick_pacing();
      spacing = spacing_t'(random_below(4));
      send_correlation(record, pacing);
      send_filler(spacing_samples(spacing), pacing);
      if (spacing == LOOSE)
        idle(random_range(0, 60));
    end
    send_filler(20, AFE_RATE);
    idle(DONE_LIMIT + 20);
  endtask

  // Back-to-back correlations at the full sample rate
  task automatic back_to_back();
    $display("back-to-back correlations at the full rate");
    for (int i = 0; i < 4; i++) begin
      correlation_record record;
      record = new_correlation(CHANNEL, "back-to-back");
      send_correlation(record, FULL_RATE);
      send_filler(spacing_samples((i % 2) ? TIGHT : BACK_TO_BACK), FULL_RATE);
    end
    idle(DONE_LIMIT + 20);
  endtask

  // A stop in the k-th of the last 23 samples, then run_start and a new run
  task automatic stop_case(int cut_sample, bit strict, bit full_rate, string name);
    correlation_record cut_record;
    correlation_record next_record;
    int failed_before;
    int unexpected_before;
    int gap;
    int k;

    failed_before = failed;
    unexpected_before = unexpected_dones;
    k = cut_sample - FIRST_FINAL;
    $display("%s: samples 0 to %0d of the correlation fed, then run_start", name, cut_sample - 1);

    cut_record = new_correlation(pick_stimulus(), name);
    cut_record.cut = fed.size() + cut_sample;
    send_correlation(cut_record, full_rate ? FULL_RATE : pick_pacing());
    cut_id = cut_record.id;
    cut_open = 1'b1;
    spare_allowed = !strict;

    gap = random_range(0, 40);
    idle(gap);
    pulse_run_start();
    idle(random_range(0, 30));

    next_record = new_correlation(pick_stimulus(), $sformatf("after %s", name));
    send_correlation(next_record, full_rate ? FULL_RATE : pick_pacing());
    send_filler(random_range(0, 12), AFE_RATE);
    idle(DONE_LIMIT + 20);

    if (k >= 1)
      check(cut_record.lag_errors == 0 && cut_record.lags_seen == k,
            $sformatf("%s: lags 0 to %0d of the cut correlation streamed and equal to c(l)", name, k - 1));
    if (strict)
      check(unexpected_dones == unexpected_before && !cut_record.result_seen,
            $sformatf("%s: no search_done from the cut correlation (run_start %0d cycles after the stop)", name, gap + 1));
    check(!cut_record.busy_lost, $sformatf("%s: busy held after the stop until run_start", name));
    check(next_record.result_seen, $sformatf("%s: the next correlation gave its result", name));
    if (failed != failed_before)
      $display("%s: FAILED", name);
  endtask

  // run_start in the search's second pass, after corr_done
  task automatic abort_case(int index);
    correlation_record record;
    correlation_record next_record;
    int unexpected_before;
    int offset;
    longint run_cycle;

    unexpected_before = unexpected_dones;
    record = new_correlation(CHANNEL, $sformatf("abort %0d", index));
    send_correlation(record, pick_pacing());
    idle(1);
    wait_for(0, 20, record);
    if (record.done_cycle <= 0) begin
      check(1'b0, $sformatf("abort %0d: corr_done of corr %0d never came", index, record.id));
      return;
    end

    case (index)
      0: offset = 1;
      1: offset = done_latency_min / 2;
      2: offset = done_latency_min - 1;
      default: offset = random_range(1, done_latency_min - 1);
    endcase
    run_cycle = record.done_cycle + offset;
    $display("abort %0d: run_start at corr_done + %0d, search_done has come at corr_done + %0d or later", index, offset, done_latency_min);
    wait_for(run_cycle - 1, 0, null);
    pulse_run_start();
    idle(random_range(1, 20));

    next_record = new_correlation(pick_stimulus(), $sformatf("after abort %0d", index));
    send_correlation(next_record, pick_pacing());
    send_filler(random_range(0, 12), AFE_RATE);
    idle(DONE_LIMIT + 20);

    check(unexpected_dones == unexpected_before && !record.result_seen,
          $sformatf("abort %0d: no search_done from the cleared search", index));
    check(next_record.result_seen, $sformatf("abort %0d: the next correlation gave its result", index));
  endtask

  initial begin
    int unsigned bench_seed;

    if (!$value$plusargs("seed=%d", bench_seed))
      bench_seed = 1;
    random_state = 32'h2545_f491 ^ (bench_seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("corr_search bench: LAGS %0d, seed %0d", LAGS, bench_seed);

    // reset
    idle(1);
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(8);
    check(!corr_busy && !search_busy && !corr_done && !lag_valid && !search_done, "both units idle after reset");

    // run_start with nothing to clear
    pulse_run_start();
    idle(8);

    ordinary_correlations();
    back_to_back();

    for (int k = 1; k < LAGS; k++)
      stop_case(FIRST_FINAL + k, 1'b1, k % 2 == 1, $sformatf("stop k=%0d", k));
    stop_case(FIRST_FINAL, 1'b0, 1'b0, "stop before lag 0");
    stop_case(random_range(40, 400), 1'b0, 1'b0, "stop mid-correlation");

    if (done_latency_min < 2) begin
      check(1'b0, "abort: search_done came too soon after corr_done to place a run_start in the second pass");
    end else begin
      for (int i = 0; i < ABORTS; i++)
        abort_case(i);
    end

    idle(DONE_LIMIT + 20);
    check(expected_results.size() == 0 && ending == null, "no result still due at the end");
    finish();
  end

endmodule
