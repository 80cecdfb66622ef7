// Energy window search

module window_search #(
  parameter int LAGS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               corr_done,
  input  logic [LAGS*21-1:0] corr_values,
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
  localparam int INDEX_BITS = $clog2(LAGS);

  if (LAGS < 24 || LAGS > 40) begin : g_lags_check
    $error("window_search: LAGS must lie in 24..40");
  end

  // Settings capture and lag fetch
  logic signed [20:0] lag_value [LAGS];
  logic               fetching;
  logic [INDEX_BITS-1:0] fetch_index;
  logic               fetch_valid;
  logic signed [20:0] fetch_select;
  logic signed [20:0] fetch_value;
  logic [3:0]         shift_held;
  logic [7:0]         threshold_held;

  for (genvar l = 0; l < LAGS; l++) begin : g_lag_value
    assign lag_value[l] = corr_values[21*l +: 21];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_index <= '0;
      shift_held <= 4'd0;
      threshold_held <= 8'd0;
    end else if (corr_done) begin
      fetching <= 1'b1;
      fetch_index <= INDEX_BITS'(1);
      shift_held <= shift;
      threshold_held <= threshold;
    end else if (fetching) begin
      if (fetch_index == INDEX_BITS'(LAGS - 1)) begin
        fetching <= 1'b0;
        fetch_index <= '0;
      end else begin
        fetch_index <= fetch_index + INDEX_BITS'(1);
      end
    end
  end

  // Select the lag by decoding the index, so that an index past LAGS - 1
  // selects zero and never reads outside the lags
  always_comb begin
    fetch_select = '0;
    for (int l = 0; l < LAGS; l++) begin
      fetch_select = fetch_select | (lag_value[l] & {21{fetch_index == INDEX_BITS'(l)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_value <= '0;
    end else begin
      fetch_valid <= corr_done | fetching;
      fetch_value <= fetch_select;
    end
  end

  // Magnitude
  logic        magnitude_valid;
  logic [20:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= fetch_valid;
      magnitude <= fetch_value[20] ? 21'(-fetch_value) : 21'(fetch_value);
    end
  end

  // Shift and limit to nine bits
  logic        level_valid;
  logic [8:0]  level;
  logic [20:0] magnitude_shifted;

  assign magnitude_shifted = magnitude >> shift_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level <= '0;
    end else begin
      level_valid <= magnitude_valid;
      level <= (|magnitude_shifted[20:9]) ? 9'd511 : magnitude_shifted[8:0];
    end
  end

  // Square
  logic        energy_valid;
  logic [17:0] energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy <= '0;
    end else begin
      energy_valid <= level_valid;
      energy <= level * level;
    end
  end

  // Prefix sums and peak
  // After k energies the prefix holds S(k) and history[j] holds S(k-j), so the window
  // of P lags that ends before lag k is prefix - history[P].
  logic        prefix_new;
  logic [5:0]  prefix_count;
  logic [23:0] prefix;
  logic [23:0] history [1:LAGS];
  logic [17:0] peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_new <= 1'b0;
      prefix_count <= 6'd0;
      prefix <= '0;
      peak <= '0;
    end else begin
      prefix_new <= energy_valid;
      if (corr_done) begin
        prefix_count <= 6'd0;
        prefix <= '0;
        peak <= '0;
      end else if (energy_valid) begin
        prefix_count <= prefix_count + 6'd1;
        prefix <= prefix + 24'(energy);
        if (energy > peak) begin
          peak <= energy;
        end
      end
    end
  end

  for (genvar j = 1; j <= LAGS; j++) begin : g_history
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history[j] <= '0;
      end else if (energy_valid) begin
        if (j == 1) begin
          history[j] <= prefix;
        end else begin
          history[j] <= history[j-1];
        end
      end
    end
  end

  // Threshold target
  logic        total_ready;
  logic        product_valid;
  logic [27:0] product_low;
  logic [27:0] product_high;
  logic        target_valid;
  logic [23:0] target;

  assign total_ready = prefix_new & (prefix_count == 6'(LAGS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      target_valid <= 1'b0;
      target <= '0;
    end else begin
      product_valid <= total_ready;
      product_low <= prefix * threshold_held[3:0];
      product_high <= prefix * threshold_held[7:4];
      target_valid <= product_valid;
      target <= 24'((32'(product_low) + {product_high, 4'd0}) >> 8);
    end
  end

  // Window sums and running maximum per prefix length
  // The window register also carries the target for one cycle after the sweep, so the
  // same comparators tell which best(P) reach it.
  logic [5:0]      window_end;
  logic [LAGS:0]   greater;
  logic [5:0]      best_end [LAGS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_end <= 6'd0;
    end else begin
      window_end <= prefix_count;
    end
  end

  for (genvar p = 0; p <= LAGS; p++) begin : g_prefix
    if (p < MIN_PREFIX) begin : g_unused
      assign greater[p] = 1'b0;
      assign best_end[p] = 6'd0;
    end else begin : g_window
      logic        window_valid;
      logic        window_first;
      logic [23:0] window_sum;
      logic [23:0] best;
      logic [5:0]  end_held;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window_valid <= 1'b0;
          window_first <= 1'b0;
          window_sum <= '0;
        end else begin
          window_valid <= prefix_new & (prefix_count >= 6'(p));
          window_first <= prefix_new & (prefix_count == 6'(p));
          if (target_valid) begin
            window_sum <= target;
          end else begin
            window_sum <= prefix - history[p];
          end
        end
      end

      assign greater[p] = window_sum > best;

      // Keep the compare and select a single stage, with nothing else in the loop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          best <= '0;
          end_held <= 6'd0;
        end else if (window_valid && (window_first || greater[p])) begin
          best <= window_sum;
          end_held <= window_end;
        end
      end

      assign best_end[p] = end_held;
    end
  end

  // Smallest prefix that reaches the target
  logic          target_loaded;
  logic          reach_valid;
  logic [LAGS:0] reaches;
  logic          choice_valid;
  logic [LAGS:0] choice;
  logic [LAGS:0] choice_next;
  logic [LAGS:0] reached_below;

  always_comb begin
    reached_below = '0;
    for (int p = MIN_PREFIX + 1; p <= LAGS; p++) begin
      reached_below[p] = reached_below[p-1] | reaches[p-1];
    end
  end

  assign choice_next = reaches & ~reached_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_loaded <= 1'b0;
      reach_valid <= 1'b0;
      reaches <= '0;
      choice_valid <= 1'b0;
      choice <= '0;
    end else begin
      target_loaded <= target_valid;
      reach_valid <= target_loaded;
      for (int p = 0; p <= LAGS; p++) begin
        reaches[p] <= (p >= MIN_PREFIX) && !greater[p];
      end
      choice_valid <= reach_valid;
      choice <= choice_next;
    end
  end

  // Result
  logic [5:0] chosen_prefix;
  logic [5:0] chosen_end;

  always_comb begin
    chosen_prefix = 6'd0;
    chosen_end = 6'd0;
    for (int p = MIN_PREFIX; p <= LAGS; p++) begin
      chosen_prefix = chosen_prefix | (choice[p] ? 6'(p) : 6'd0);
      chosen_end = chosen_end | (choice[p] ? best_end[p] : 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      search_p <= 6'd0;
      search_s <= 6'd0;
      search_w <= 8'd0;
      search_peak <= 18'd0;
    end else begin
      search_done <= choice_valid;
      if (choice_valid) begin
        search_p <= chosen_prefix;
        search_s <= chosen_end - chosen_prefix;
        search_w <= 8'(chosen_end) - 8'd1;
        search_peak <= peak;
      end
    end
  end

  // Busy from corr_done to search_done
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (corr_done) begin
      running <= 1'b1;
    end else if (choice_valid) begin
      running <= 1'b0;
    end
  end

  assign search_busy = running | search_done;

endmodule
