// Correlator and search unit testbench

module corr_search_tb #(
  parameter int LAGS = 32
);

  localparam int CORRELATIONS = 36;
  localparam int STREAM_LENGTH = CORRELATIONS * 1300 + 2000;
  localparam int DIRECT_VECTORS = 150;
  localparam int SEARCH_LIMIT = 300;
  localparam int FULL_SCALE = 511;

  typedef enum int {
    NOISE,
    MAIN_LAG,
    ALL_FULL,
    MIDDLE_LAGS,
    CHANNEL,
    EXTREME_POSITIVE,
    EXTREME_NEGATIVE,
    SILENT,
    CONSTANT
  } kind_t;

  // Clock, gate and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_open = 1'b0;
  logic corr_clk;
  logic start_soon = 1'b0;

  always #5 clk = ~clk;

  // Model the latch of the clock gate, which passes the enable while clk is low
  always @(negedge clk) begin
    gate_open <= gate_enable;
  end

  assign corr_clk = clk & gate_open;

  // Correlator and chained search
  logic               sample_valid = 1'b0;
  logic [11:0]        sample_data = '0;
  logic               corr_start = 1'b0;
  logic [14:0]        seed = '0;
  logic               corr_busy;
  logic               corr_done;
  logic [LAGS*21-1:0] corr_values;
  logic [3:0]         search_shift = '0;
  logic [7:0]         search_threshold = '0;
  logic               search_busy;
  logic               search_done;
  logic [5:0]         search_p;
  logic [5:0]         search_s;
  logic [7:0]         search_w;
  logic [17:0]        search_peak;

  lag_correlator #(.LAGS(LAGS)) u_correlator (
    .clk          (corr_clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .corr_start   (corr_start),
    .seed         (seed),
    .corr_busy    (corr_busy),
    .corr_done    (corr_done),
    .corr_values  (corr_values)
  );

  window_search #(.LAGS(LAGS)) u_search (
    .clk         (corr_clk),
    .rst_n       (rst_n),
    .corr_done   (corr_done),
    .corr_values (corr_values),
    .shift       (search_shift),
    .threshold   (search_threshold),
    .search_busy (search_busy),
    .search_done (search_done),
    .search_p    (search_p),
    .search_s    (search_s),
    .search_w    (search_w),
    .search_peak (search_peak)
  );

  always @(posedge clk) begin
    gate_enable <= corr_busy | search_busy | start_soon;
  end

  // Search driven with directed lag values
  logic               direct_done = 1'b0;
  logic [LAGS*21-1:0] direct_values = '0;
  logic [3:0]         direct_shift = '0;
  logic [7:0]         direct_threshold = '0;
  logic               direct_busy;
  logic               direct_search_done;
  logic [5:0]         direct_p;
  logic [5:0]         direct_s;
  logic [7:0]         direct_w;
  logic [17:0]        direct_peak;

  window_search #(.LAGS(LAGS)) u_search_direct (
    .clk         (clk),
    .rst_n       (rst_n),
    .corr_done   (direct_done),
    .corr_values (direct_values),
    .shift       (direct_shift),
    .threshold   (direct_threshold),
    .search_busy (direct_busy),
    .search_done (direct_search_done),
    .search_p    (direct_p),
    .search_s    (direct_s),
    .search_w    (direct_w),
    .search_peak (direct_peak)
  );

  // Check counters
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR in cycle %0d: %s", cycle, message);
    end
  endfunction

  // Random numbers, identical in every simulator
  int unsigned random_state = 32'h2f6b_91c3;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  function automatic int random_sign();
    return (random_below(2) == 0) ? 1 : -1;
  endfunction

  // Training signs
  int training [512];

  task automatic make_training(input int start_seed);
    int state;
    int bit_value;
    state = (start_seed == 0) ? 1 : start_seed;
    for (int n = 0; n < 512; n++) begin
      bit_value = ((state >> 14) ^ (state >> 13)) & 1;
      state = ((state << 1) | bit_value) & 32'h7fff;
      training[n] = (bit_value == 1) ? -1 : 1;
    end
  endtask

  // Reference search
  int model_values [LAGS];
  int model_p;
  int model_s;
  int model_w;
  int model_peak;
  int model_energy [LAGS];

  task automatic model_search(input int shift, input int threshold);
    int level;
    int magnitude;
    longint best [LAGS+1];
    int start [LAGS+1];
    longint total;
    longint target;
    longint sum;
    model_peak = 0;
    total = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LAGS; l++) begin
      magnitude = (model_values[l] < 0) ? -model_values[l] : model_values[l];
      level = magnitude >> shift;
      if (level > FULL_SCALE) begin
        level = FULL_SCALE;
      end
      model_energy[l] = level * level;
      total += longint'(model_energy[l]);
      if (model_energy[l] > model_peak) begin
        model_peak = model_energy[l];
      end
    end
    /* verilator unroll_disable */
    for (int p = 8; p <= LAGS; p++) begin
      best[p] = -1;
      start[p] = 0;
      for (int s = 0; s <= LAGS - p; s++) begin
        sum = 0;
        for (int i = s; i < s + p; i++) begin
          sum += longint'(model_energy[i]);
        end
        if (sum > best[p]) begin
          best[p] = sum;
          start[p] = s;
        end
      end
    end
    target = (total * threshold) >> 8;
    model_p = 0;
    for (int p = LAGS; p >= 8; p--) begin
      if (best[p] >= target) begin
        model_p = p;
      end
    end
    model_s = start[model_p];
    model_w = model_s + model_p - 1;
  endtask

  // Sample stream and correlations
  int    mix [STREAM_LENGTH];
  int    stream [STREAM_LENGTH];
  int    taps [LAGS];
  int    start_sample [CORRELATIONS];
  int    start_seed [CORRELATIONS];
  int    start_shift [CORRELATIONS];
  int    start_threshold [CORRELATIONS];
  int    start_valid_percent [CORRELATIONS];
  int    start_main_lag [CORRELATIONS];
  kind_t start_kind [CORRELATIONS];
  int    expected_c [CORRELATIONS][LAGS];
  int    expected_p [CORRELATIONS];
  int    expected_s [CORRELATIONS];
  int    expected_w [CORRELATIONS];
  int    expected_peak [CORRELATIONS];
  int    stream_end;

  task automatic add_channel(input int m0);
    for (int n = 0; n < 512; n++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < LAGS; j++) begin
        mix[m0 + n + j] += taps[j] * training[n];
      end
    end
  endtask

  task automatic build_stream();
    int m0;
    int spacing;
    int amplitude;
    int main_lag;
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      mix[i] = random_below(41) - 20;
    end
    m0 = 300;
    for (int c = 0; c < CORRELATIONS; c++) begin
      start_sample[c] = m0;
      start_kind[c] = kind_t'(c % 9);
      case (c)
        0: start_seed[c] = 0;
        1: start_seed[c] = 32'h7fff;
        default: start_seed[c] = random_below(32768);
      endcase
      start_threshold[c] = (c % 4 == 0) ? 192 : random_below(256);
      start_valid_percent[c] = (c % 3 == 0) ? 100 : 60 + random_below(40);
      make_training(start_seed[c]);
      case (start_kind[c])
        NOISE: begin
          start_shift[c] = 4 + random_below(6);
          for (int i = m0; i < m0 + 544; i++) begin
            mix[i] += random_below(4001) - 2000;
          end
        end
        MAIN_LAG: begin
          // One full-scale lag with sidelobes of 180 in nine-bit units
          start_shift[c] = 7;
          main_lag = random_below(LAGS);
          start_main_lag[c] = main_lag;
          for (int j = 0; j < LAGS; j++) begin
            taps[j] = 45 * random_sign();
          end
          taps[main_lag] = 800 * random_sign();
          add_channel(m0);
        end
        ALL_FULL: begin
          start_shift[c] = random_below(3);
          for (int j = 0; j < LAGS; j++) begin
            taps[j] = 40 * random_sign();
          end
          add_channel(m0);
        end
        MIDDLE_LAGS: begin
          start_shift[c] = 6 + random_below(3);
          for (int j = 0; j < LAGS; j++) begin
            taps[j] = (j >= 10 && j <= 17) ? 150 * random_sign() : 10 * random_sign();
          end
          add_channel(m0);
        end
        CHANNEL: begin
          start_shift[c] = random_below(16);
          amplitude = 200 + random_below(800);
          main_lag = random_below(LAGS / 2);
          for (int j = 0; j < LAGS; j++) begin
            taps[j] = (j < main_lag) ? random_below(21) - 10 : (amplitude >> ((j - main_lag) / 3)) * random_sign();
          end
          add_channel(m0);
        end
        EXTREME_POSITIVE, EXTREME_NEGATIVE: begin
          start_shift[c] = 11;
          for (int n = 0; n < 512; n++) begin
            mix[m0 + n] = (start_kind[c] == EXTREME_POSITIVE) ? 4000 * training[n] : -4000 * training[n];
          end
        end
        SILENT: begin
          start_shift[c] = random_below(16);
          for (int i = m0; i < m0 + 544 + LAGS; i++) begin
            mix[i] = 0;
          end
        end
        default: begin
          start_shift[c] = 9;
          for (int i = m0; i < m0 + 544 + LAGS; i++) begin
            mix[i] = -2048;
          end
        end
      endcase
      spacing = (c % 2 == 0) ? 544 : 544 + 1 + random_below(700);
      m0 += spacing;
    end
    stream_end = m0 + LAGS + 100;
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      stream[i] = (mix[i] > 2047) ? 2047 : ((mix[i] < -2048) ? -2048 : mix[i]);
    end
  endtask

  task automatic model_correlations();
    int sum;
    int full_lags;
    for (int c = 0; c < CORRELATIONS; c++) begin
      make_training(start_seed[c]);
      /* verilator unroll_disable */
      for (int l = 0; l < LAGS; l++) begin
        sum = 0;
        for (int n = 0; n < 512; n++) begin
          sum += training[n] * stream[start_sample[c] + n + l];
        end
        expected_c[c][l] = sum;
        model_values[l] = sum;
      end
      model_search(start_shift[c], start_threshold[c]);
      expected_p[c] = model_p;
      expected_s[c] = model_s;
      expected_w[c] = model_w;
      expected_peak[c] = model_peak;
      full_lags = 0;
      for (int l = 0; l < LAGS; l++) begin
        if (model_energy[l] == FULL_SCALE * FULL_SCALE) begin
          full_lags++;
        end
      end
      if (start_kind[c] == ALL_FULL) begin
        check(full_lags == LAGS, $sformatf("correlation %0d: stream does not put every lag at full scale (%0d)", c, full_lags));
      end
      if (start_kind[c] == MAIN_LAG) begin
        check(model_energy[start_main_lag[c]] == FULL_SCALE * FULL_SCALE, $sformatf("correlation %0d: main lag %0d is not at full scale", c, start_main_lag[c]));
      end
    end
  endtask

  // Stream driver
  initial begin : stream_driver
    int next_sample;
    int next_start;
    int percent;
    build_stream();
    model_correlations();
    search_shift = 4'(start_shift[0]);
    search_threshold = 8'(start_threshold[0]);
    $display("corr_search_tb: LAGS=%0d, %0d correlations over %0d samples, %0d direct searches", LAGS, CORRELATIONS, stream_end, DIRECT_VECTORS);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    next_sample = 0;
    next_start = 0;
    while (next_sample < stream_end) begin
      @(negedge clk);
      start_soon = (next_start < CORRELATIONS) && (start_sample[next_start] - next_sample <= 3);
      percent = (next_start == 0) ? 100 : start_valid_percent[next_start - 1];
      if (random_below(100) < percent) begin
        sample_valid = 1'b1;
        sample_data = 12'(stream[next_sample]);
        corr_start = (next_start < CORRELATIONS) && (next_sample == start_sample[next_start]);
        if (corr_start) begin
          seed = 15'(start_seed[next_start]);
          next_start++;
        end
        next_sample++;
      end else begin
        sample_valid = 1'b0;
        sample_data = 12'(random_below(4096));
        corr_start = 1'b0;
        seed = 15'(random_below(32768));
      end
    end
    @(negedge clk);
    sample_valid = 1'b0;
    corr_start = 1'b0;
  end

  // Correlator and chained search monitor
  int            starts_accepted = 0;
  int            corr_done_count = 0;
  int            search_done_count = 0;
  int            corr_done_cycle [CORRELATIONS];
  logic [LAGS*21-1:0] held_values = '0;
  logic [5:0]    held_p = '0;
  logic [5:0]    held_s = '0;
  logic [7:0]    held_w = '0;
  logic [17:0]   held_peak = '0;
  bit            settings_due = 1'b0;

  always @(posedge clk) begin
    if (rst_n && sample_valid && corr_start) begin
      check(gate_open, "corr_start driven while the correlator clock is off");
      starts_accepted++;
    end
  end

  always @(negedge clk) begin
    int mismatches;
    int value;
    cycle++;
    if (rst_n) begin
      if (starts_accepted > corr_done_count) begin
        check(corr_busy, $sformatf("corr_busy low while correlation %0d is in flight", corr_done_count));
      end
      if (corr_done_count > search_done_count) begin
        check(search_busy, $sformatf("search_busy low while search %0d is pending", search_done_count));
      end

      if (settings_due) begin
        settings_due = 1'b0;
        if (corr_done_count < CORRELATIONS) begin
          search_shift = 4'(start_shift[corr_done_count]);
          search_threshold = 8'(start_threshold[corr_done_count]);
        end
      end

      if (corr_done) begin
        if (corr_done_count >= CORRELATIONS) begin
          check(1'b0, "corr_done without a correlation");
        end else begin
          mismatches = 0;
          for (int l = 0; l < LAGS; l++) begin
            value = int'(signed'(corr_values[21*l +: 21]));
            if (value != expected_c[corr_done_count][l]) begin
              if (mismatches < 4) begin
                $display("  lag %0d: %0d, expected %0d", l, value, expected_c[corr_done_count][l]);
              end
              mismatches++;
            end
          end
          check(mismatches == 0, $sformatf("correlation %0d: %0d lags differ", corr_done_count, mismatches));
          $display("correlation %0d (%s, seed %0d, start %0d): %0d lags checked, %0d differ", corr_done_count, start_kind[corr_done_count].name(), start_seed[corr_done_count], start_sample[corr_done_count], LAGS, mismatches);
          corr_done_cycle[corr_done_count] = cycle;
        end
        corr_done_count++;
        held_values = corr_values;
        settings_due = 1'b1;
      end else begin
        check(corr_values == held_values, "corr_values changed without corr_done");
      end

      if (search_done) begin
        if (search_done_count >= corr_done_count) begin
          check(1'b0, "search_done without a search");
        end else begin
          check(cycle - corr_done_cycle[search_done_count] <= SEARCH_LIMIT, $sformatf("search %0d took %0d cycles", search_done_count, cycle - corr_done_cycle[search_done_count]));
          check(int'(search_p) == expected_p[search_done_count] && int'(search_s) == expected_s[search_done_count] && int'(search_w) == expected_w[search_done_count] && int'(search_peak) == expected_peak[search_done_count], $sformatf("search %0d: P=%0d s=%0d w=%0d peak=%0d, expected P=%0d s=%0d w=%0d peak=%0d", search_done_count, search_p, search_s, search_w, search_peak, expected_p[search_done_count], expected_s[search_done_count], expected_w[search_done_count], expected_peak[search_done_count]));
          $display("search %0d: P=%0d s=%0d w=%0d peak=%0d after %0d cycles", search_done_count, search_p, search_s, search_w, search_peak, cycle - corr_done_cycle[search_done_count]);
        end
        search_done_count++;
        held_p = search_p;
        held_s = search_s;
        held_w = search_w;
        held_peak = search_peak;
      end else begin
        check(search_p == held_p && search_s == held_s && search_w == held_w && search_peak == held_peak, "search result changed without search_done");
      end
    end
  end

  // Directed and random lag values for the direct search
  int    direct_done_count = 0;
  string direct_name;

  task automatic set_level(input int lag, input int level, input int shift);
    model_values[lag] = random_sign() * (level << shift);
  endtask

  task automatic make_vector(input int index, output int shift, output int threshold);
    int base;
    int main_lag;
    int profile;
    shift = random_below(16);
    threshold = random_below(256);
    for (int l = 0; l < LAGS; l++) begin
      model_values[l] = 0;
    end
    case (index)
      0: begin
        direct_name = "all lags zero";
        threshold = 192;
      end
      1: begin
        direct_name = "every lag at full scale, shift 0";
        shift = 0;
        threshold = 192;
        for (int l = 0; l < LAGS; l++) begin
          model_values[l] = random_sign() * (511 + random_below(1048065));
        end
        model_values[0] = -1048576;
        model_values[LAGS-1] = 1048575;
      end
      2: begin
        direct_name = "every lag at full scale, shift 11";
        shift = 11;
        threshold = 255;
        for (int l = 0; l < LAGS; l++) begin
          model_values[l] = random_sign() * (1046528 + random_below(2048));
        end
      end
      3, 4, 5: begin
        direct_name = "full-scale main lag with sidelobes of 180";
        shift = 4;
        threshold = (index == 3) ? 192 : 255;
        main_lag = (index == 3) ? 0 : ((index == 4) ? LAGS / 2 : LAGS - 1);
        for (int l = 0; l < LAGS; l++) begin
          set_level(l, 180, shift);
        end
        set_level(main_lag, 4000, shift);
      end
      6, 7, 8: begin
        direct_name = "lags 10 to 17 hold most energy";
        shift = 3;
        threshold = (index == 6) ? 192 : ((index == 7) ? 255 : 128);
        for (int l = 0; l < LAGS; l++) begin
          set_level(l, (l >= 10 && l <= 17) ? 400 : 40, shift);
        end
      end
      9: begin
        direct_name = "equal lags, lowest start wins";
        shift = 2;
        for (int l = 0; l < LAGS; l++) begin
          set_level(l, 100, shift);
        end
      end
      10: begin
        direct_name = "two equal peaks";
        shift = 0;
        threshold = 64;
        set_level(3, 300, shift);
        set_level(3 + LAGS / 2, 300, shift);
      end
      11: begin
        direct_name = "target met exactly";
        shift = 5;
        threshold = 128;
        set_level(0, 200, shift);
        set_level(LAGS - 1, 200, shift);
      end
      12: begin
        direct_name = "target one above a window";
        shift = 5;
        threshold = 129;
        set_level(0, 200, shift);
        set_level(LAGS - 1, 200, shift);
      end
      13: begin
        direct_name = "threshold 0";
        threshold = 0;
        for (int l = 0; l < LAGS; l++) begin
          model_values[l] = random_below(2097152) - 1048576;
        end
      end
      14: begin
        direct_name = "single small lag at the end";
        shift = 0;
        threshold = 192;
        model_values[LAGS - 1] = -1;
      end
      15: begin
        direct_name = "target with a fraction, rounded down";
        shift = 5;
        threshold = 128;
        set_level(0, 200, shift);
        set_level(LAGS / 2, 1, shift);
        set_level(LAGS - 1, 200, shift);
      end
      default: begin
        profile = index % 4;
        case (profile)
          0: begin
            direct_name = "random full range";
            for (int l = 0; l < LAGS; l++) begin
              model_values[l] = random_below(2097152) - 1048576;
            end
          end
          1: begin
            direct_name = "random near the nine-bit limit";
            for (int l = 0; l < LAGS; l++) begin
              model_values[l] = random_sign() * random_below((1024 << shift) > 1048576 ? 1048576 : (1024 << shift));
            end
          end
          2: begin
            direct_name = "random sparse";
            for (int l = 0; l < LAGS; l++) begin
              if (random_below(5) == 0) begin
                model_values[l] = random_below(2097152) - 1048576;
              end
            end
          end
          default: begin
            direct_name = "random decaying response";
            main_lag = random_below(LAGS);
            base = random_below(1048576);
            for (int l = main_lag; l < LAGS; l++) begin
              model_values[l] = random_sign() * (base >> (l - main_lag));
            end
          end
        endcase
      end
    endcase
  endtask

  initial begin : direct_driver
    int shift;
    int threshold;
    int waited;
    @(posedge rst_n);
    for (int v = 0; v < DIRECT_VECTORS; v++) begin
      make_vector(v, shift, threshold);
      model_search(shift, threshold);
      @(negedge clk);
      for (int l = 0; l < LAGS; l++) begin
        direct_values[21*l +: 21] = 21'(model_values[l]);
      end
      direct_shift = 4'(shift);
      direct_threshold = 8'(threshold);
      direct_done = 1'b1;
      @(negedge clk);
      direct_done = 1'b0;
      direct_shift = 4'(random_below(16));
      direct_threshold = 8'(random_below(256));
      waited = 1;
      while (!direct_search_done && waited <= SEARCH_LIMIT) begin
        check(direct_busy, $sformatf("direct search %0d: search_busy low before search_done", v));
        @(negedge clk);
        waited++;
      end
      check(direct_search_done, $sformatf("direct search %0d: no search_done within %0d cycles", v, SEARCH_LIMIT));
      check(int'(direct_p) == model_p && int'(direct_s) == model_s && int'(direct_w) == model_w && int'(direct_peak) == model_peak, $sformatf("direct search %0d (%s): P=%0d s=%0d w=%0d peak=%0d, expected P=%0d s=%0d w=%0d peak=%0d", v, direct_name, direct_p, direct_s, direct_w, direct_peak, model_p, model_s, model_w, model_peak));
      if (v < 16 || v % 25 == 0) begin
        $display("direct search %0d (%s, shift %0d, threshold %0d): P=%0d s=%0d w=%0d peak=%0d after %0d cycles", v, direct_name, shift, threshold, direct_p, direct_s, direct_w, direct_peak, waited);
      end
      direct_done_count++;
      repeat (1 + random_below(4)) @(negedge clk);
      check(!direct_busy, $sformatf("direct search %0d: search_busy still high after search_done", v));
    end
  end

  // End of run
  initial begin : finish
    int limit;
    limit = 0;
    @(posedge rst_n);
    while ((corr_done_count < CORRELATIONS || search_done_count < CORRELATIONS || direct_done_count < DIRECT_VECTORS) && limit < STREAM_LENGTH * 3) begin
      @(negedge clk);
      limit++;
    end
    repeat (8) @(negedge clk);
    check(corr_done_count == CORRELATIONS, $sformatf("%0d of %0d correlations finished", corr_done_count, CORRELATIONS));
    check(search_done_count == CORRELATIONS, $sformatf("%0d of %0d chained searches finished", search_done_count, CORRELATIONS));
    check(direct_done_count == DIRECT_VECTORS, $sformatf("%0d of %0d direct searches finished", direct_done_count, DIRECT_VECTORS));
    check(!corr_busy && !search_busy, "busy still high after the last correlation");
    $display("corr_search_tb LAGS=%0d done", LAGS);
    $display("corr_search_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "corr_search_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
