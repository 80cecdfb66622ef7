// Energy window search

module window_search #(
  parameter int LAGS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic               lag_valid,
  input  logic               lag_first,
  input  logic signed [20:0] lag_value,
  input  logic               corr_done,
  input  logic [3:0]         shift,
  input  logic [7:0]         threshold,
  output logic               search_busy,
  output logic               search_done,
  output logic [5:0]         search_p,
  output logic [5:0]         search_s,
  output logic [7:0]         search_w,
  output logic [17:0]        search_peak
);

  localparam int MIN_PREFIX = 8;
  localparam int WINDOWS = LAGS - MIN_PREFIX + 1;
  localparam int COMPARATORS = (WINDOWS + 1) / 2;
  localparam int COUNT_BITS = $clog2(LAGS + 1);
  localparam int SUM_BITS = $clog2(LAGS * 511 * 511 + 1);
  localparam int WEIGHTED_BITS = SUM_BITS + 8;

  // Hold search_done to DONE_DELAY cycles after corr_done, the cycle of release 1.4.
  // The passes end a few cycles earlier, and the framer takes a result only after the
  // symbol's hand-over at position 543.
  localparam int DONE_DELAY = LAGS + 10;
  localparam int HOLD_BITS = $clog2(DONE_DELAY);

  // Bit 2 of the phase marks the second pass, which selects the window taps
  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] STREAM = 3'b001;
  localparam logic [2:0] SHORT_CHOICE = 3'b010;
  localparam logic [2:0] READY = 3'b011;
  localparam logic [2:0] SWEEP = 3'b100;
  localparam logic [2:0] LONG_CHOICE = 3'b101;

  if (LAGS < 24 || LAGS > 40) begin : g_lags_check
    $error("window_search: LAGS must lie in 24..40");
  end

  logic [2:0]            phase;
  logic [COUNT_BITS-1:0] count;
  logic                  long_pass;
  logic                  restart;
  logic                  clear;
  logic                  accept;

  // Stream control
  assign restart = lag_valid & lag_first & ~run_start;
  assign clear = restart | run_start;
  assign accept = lag_valid & (lag_first | (phase == STREAM)) & ~run_start;
  assign long_pass = phase[2];

  // Settings of the stream
  logic [3:0] shift_held;
  logic [7:0] threshold_held;
  logic [3:0] shift_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_held <= 4'd0;
      threshold_held <= 8'd0;
    end else if (restart) begin
      shift_held <= shift;
      threshold_held <= threshold;
    end
  end

  assign shift_used = lag_first ? shift : shift_held;

  // Shift and limit to nine bits
  logic        level_valid;
  logic [8:0]  level;
  logic [20:0] magnitude;
  logic [20:0] magnitude_shifted;

  assign magnitude = lag_value[20] ? 21'(-lag_value) : 21'(lag_value);
  assign magnitude_shifted = magnitude >> shift_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level <= '0;
    end else begin
      level_valid <= accept;
      if (accept) begin
        level <= (|magnitude_shifted[20:9]) ? 9'd511 : magnitude_shifted[8:0];
      end
    end
  end

  // Square
  // A restart drops the older lags still in the pipeline.
  logic        energy_valid;
  logic [17:0] energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy <= '0;
    end else begin
      energy_valid <= level_valid & ~clear;
      if (level_valid) begin
        energy <= level * level;
      end
    end
  end

  // Energy steps of both passes
  // The first pass takes the energies as they arrive. The second rotates the stored
  // energies once, so that e(0) to e(LAGS-1) come out of the last entry in order.
  logic        apply;
  logic        feed;
  logic        step;
  logic        summed;
  logic        load_target;
  logic [17:0] energy_in;
  logic [17:0] history [LAGS];

  assign apply = energy_valid & (phase == STREAM) & (count < COUNT_BITS'(LAGS));
  assign feed = (phase == SWEEP) & (count < COUNT_BITS'(LAGS));
  assign step = apply | feed;
  assign energy_in = long_pass ? history[LAGS-1] : energy;
  assign load_target = summed & (count == COUNT_BITS'(LAGS)) & ((phase == STREAM) | (phase == SWEEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LAGS; i++) begin
        history[i] <= '0;
      end
    end else if (step) begin
      history[0] <= energy_in;
      for (int i = 1; i < LAGS; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // Pass sequence
  logic finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      summed <= 1'b0;
    end else begin
      summed <= step;
      if (step) begin
        count <= count + COUNT_BITS'(1);
      end

      case (phase)
        STREAM: begin
          if (load_target) begin
            phase <= SHORT_CHOICE;
          end
        end
        SHORT_CHOICE: begin
          phase <= SWEEP;
          count <= '0;
        end
        SWEEP: begin
          if (load_target) begin
            phase <= LONG_CHOICE;
          end
        end
        LONG_CHOICE: begin
          phase <= READY;
        end
        READY: begin
          if (finish) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      if (restart) begin
        phase <= STREAM;
        count <= '0;
      end
      if (run_start) begin
        phase <= IDLE;
      end
    end
  end

  // Weighted total and peak
  // The target is (total * t) >> 8, so the first pass sums e(l) * t and drops the low byte.
  logic [WEIGHTED_BITS-1:0] weighted_total;
  logic [SUM_BITS-1:0]      target;
  logic [17:0]              peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_total <= '0;
      peak <= '0;
    end else if (apply) begin
      if (count == '0) begin
        weighted_total <= WEIGHTED_BITS'(energy) * WEIGHTED_BITS'(threshold_held);
        peak <= energy;
      end else begin
        weighted_total <= weighted_total + WEIGHTED_BITS'(energy) * WEIGHTED_BITS'(threshold_held);
        if (energy > peak) begin
          peak <= energy;
        end
      end
    end
  end

  assign target = weighted_total[WEIGHTED_BITS-1:8];

  // Window sums and running maximum per comparator
  // Comparator j sums windows of P = 8 + j in the first pass and P = 8 + COMPARATORS + j in
  // the second. After each pass its window register carries the target for one cycle, so
  // the same comparator tells whether best(P) reaches it.
  logic [COMPARATORS-1:0] candidate;
  logic [5:0]             window_end [COMPARATORS];

  for (genvar j = 0; j < COMPARATORS; j++) begin : g_window
    localparam int SHORT = MIN_PREFIX + j;
    localparam int LONG = MIN_PREFIX + COMPARATORS + j;
    localparam bit HAS_LONG = (LONG <= LAGS);

    logic                  full;
    logic                  window_valid;
    logic                  window_first;
    logic                  greater;
    logic [17:0]           leaving;
    logic [SUM_BITS-1:0]   window_sum;
    logic [SUM_BITS-1:0]   best;
    logic [COUNT_BITS-1:0] end_held;

    if (HAS_LONG) begin : g_long
      assign leaving = long_pass ? history[LONG-1] : history[SHORT-1];
      assign full = long_pass ? (count >= COUNT_BITS'(LONG)) : (count >= COUNT_BITS'(SHORT));
      assign window_first = summed & (long_pass ? (count == COUNT_BITS'(LONG)) : (count == COUNT_BITS'(SHORT)));
      assign candidate[j] = ~greater;
    end else begin : g_short
      assign leaving = history[SHORT-1];
      assign full = ~long_pass & (count >= COUNT_BITS'(SHORT));
      assign window_first = summed & ~long_pass & (count == COUNT_BITS'(SHORT));
      assign candidate[j] = ~greater & ~long_pass;
    end

    assign window_valid = summed & full;

    // Subtract the energy that leaves the window once the window is full
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_sum <= '0;
      end else if (load_target) begin
        window_sum <= target;
      end else if (step) begin
        if (count == '0) begin
          window_sum <= SUM_BITS'(energy_in);
        end else if (full) begin
          window_sum <= window_sum + SUM_BITS'(energy_in) - SUM_BITS'(leaving);
        end else begin
          window_sum <= window_sum + SUM_BITS'(energy_in);
        end
      end
    end

    assign greater = window_sum > best;

    // Keep the compare and select a single stage, with nothing else in the loop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best <= '0;
        end_held <= '0;
      end else if (window_valid && (window_first || greater)) begin
        best <= window_sum;
        end_held <= count;
      end
    end

    assign window_end[j] = 6'(end_held);
  end

  // Shortest window that reaches the target
  logic [COMPARATORS-1:0] candidate_below;
  logic [COMPARATORS-1:0] choice;
  logic [5:0]             chosen_prefix;
  logic [5:0]             chosen_end;

  always_comb begin
    candidate_below = '0;
    for (int j = 1; j < COMPARATORS; j++) begin
      candidate_below[j] = candidate_below[j-1] | candidate[j-1];
    end
  end

  assign choice = candidate & ~candidate_below;

  always_comb begin
    chosen_prefix = 6'd0;
    chosen_end = 6'd0;
    for (int j = 0; j < COMPARATORS; j++) begin
      chosen_prefix = chosen_prefix | (choice[j] ? 6'(MIN_PREFIX + j) : 6'd0);
      chosen_end = chosen_end | (choice[j] ? window_end[j] : 6'd0);
    end
    if (long_pass) begin
      chosen_prefix = chosen_prefix + 6'(COMPARATORS);
    end
  end

  // The second pass holds longer windows, so a choice of the first pass stands
  logic       short_found;
  logic [5:0] result_prefix;
  logic [5:0] result_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_found <= 1'b0;
      result_prefix <= 6'd0;
      result_end <= 6'd0;
    end else if (phase == SHORT_CHOICE) begin
      short_found <= |candidate;
      result_prefix <= chosen_prefix;
      result_end <= chosen_end;
    end else if ((phase == LONG_CHOICE) && !short_found) begin
      result_prefix <= chosen_prefix;
      result_end <= chosen_end;
    end
  end

  // Hold from corr_done to search_done
  logic                 running;
  logic [HOLD_BITS-1:0] hold_count;

  assign finish = running & (hold_count == HOLD_BITS'(DONE_DELAY - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      hold_count <= '0;
    end else if (run_start) begin
      running <= 1'b0;
    end else if (corr_done) begin
      running <= 1'b1;
      hold_count <= '0;
    end else if (finish) begin
      running <= 1'b0;
    end else if (running) begin
      hold_count <= hold_count + HOLD_BITS'(1);
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      search_p <= 6'd0;
      search_s <= 6'd0;
      search_w <= 8'd0;
      search_peak <= 18'd0;
    end else begin
      search_done <= finish & (phase == READY) & ~clear;
      if (finish && (phase == READY) && !clear) begin
        search_p <= result_prefix;
        search_s <= result_end - result_prefix;
        search_w <= 8'(result_end) - 8'd1;
        search_peak <= peak;
      end
    end
  end

  assign search_busy = running | search_done;

endmodule
