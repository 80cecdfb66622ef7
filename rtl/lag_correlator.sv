// Lag correlator

module lag_correlator #(
  parameter int LAGS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [11:0]        sample_data,
  input  logic               corr_start,
  input  logic [14:0]        seed,
  output logic               corr_busy,
  output logic               corr_done,
  output logic               lag_valid,
  output logic               lag_first,
  output logic signed [20:0] lag_value
);

  localparam int LAST_INDEX = 511;
  localparam int INDEX_BITS = $clog2(LAGS);

  if (LAGS < 24 || LAGS > 40) begin : g_lags_check
    $error("lag_correlator: LAGS must lie in 24..40");
  end

  // Training PRBS
  logic        start_accept;
  logic [14:0] seed_nonzero;
  logic [14:0] prbs;
  logic        prbs_bit;
  logic        training;
  logic [8:0]  training_index;
  logic        tag_active_in;
  logic        tag_first_in;
  logic        tag_last_in;
  logic        tag_sign_in;

  assign start_accept = sample_valid & corr_start;
  assign seed_nonzero = (seed == 15'd0) ? 15'd1 : seed;
  assign prbs_bit = corr_start ? (seed_nonzero[14] ^ seed_nonzero[13]) : (prbs[14] ^ prbs[13]);

  assign tag_active_in = corr_start | training;
  assign tag_first_in = corr_start;
  assign tag_last_in = training & ~corr_start & (training_index == 9'(LAST_INDEX));
  assign tag_sign_in = prbs_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs <= 15'd1;
      training <= 1'b0;
      training_index <= 9'd0;
    end else if (start_accept) begin
      prbs <= {seed_nonzero[13:0], prbs_bit};
      training <= 1'b1;
      training_index <= 9'd1;
    end else if (sample_valid && training) begin
      prbs <= {prbs[13:0], prbs_bit};
      training_index <= training_index + 9'd1;
      if (training_index == 9'(LAST_INDEX)) begin
        training <= 1'b0;
      end
    end
  end

  // Sample and lag tags
  // Tag position l describes the sample held in sample_positive for lag l, so the
  // tags shift only with accepted samples.
  logic                     sample_loaded;
  logic signed [12:0]       sample_positive;
  logic signed [12:0]       sample_negative;
  logic [LAGS-1:0]          tag_active;
  logic [LAGS-1:0]          tag_first;
  logic [LAGS-1:0]          tag_last;
  logic [LAGS-1:0]          tag_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_loaded <= 1'b0;
      sample_positive <= '0;
      sample_negative <= '0;
      tag_active <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_sign <= '0;
    end else begin
      sample_loaded <= sample_valid;
      if (sample_valid) begin
        sample_positive <= 13'(signed'(sample_data));
        sample_negative <= -13'(signed'(sample_data));
        tag_active <= {tag_active[LAGS-2:0], tag_active_in};
        tag_first <= {tag_first[LAGS-2:0], tag_first_in};
        tag_last <= {tag_last[LAGS-2:0], tag_last_in};
        tag_sign <= {tag_sign[LAGS-2:0], tag_sign_in};
      end
    end
  end

  // Lag accumulators
  logic signed [20:0] accumulator [LAGS];
  logic signed [20:0] accumulator_next [LAGS];
  logic [LAGS-1:0]    lag_update;
  logic [LAGS-1:0]    lag_final;

  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    logic signed [12:0] term;
    logic signed [20:0] base;

    assign term = tag_sign[l] ? sample_negative : sample_positive;
    assign base = tag_first[l] ? 21'sd0 : accumulator[l];
    assign accumulator_next[l] = base + 21'(term);
    assign lag_update[l] = sample_loaded & tag_active[l];
    assign lag_final[l] = lag_update[l] & tag_last[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[l] <= '0;
      end else if (lag_update[l]) begin
        accumulator[l] <= accumulator_next[l];
      end
    end
  end

  // Lag stream
  // Lag l is final one sample after lag l-1, so at most one bit of lag_final is set and its
  // accumulator holds the final value for at least the cycle after.
  logic [INDEX_BITS-1:0] final_index;
  logic [INDEX_BITS-1:0] lag_index;
  logic                  lag_last;

  always_comb begin
    final_index = '0;
    for (int l = 0; l < LAGS; l++) begin
      final_index = final_index | (lag_final[l] ? INDEX_BITS'(l) : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      lag_index <= '0;
    end else begin
      lag_valid <= |lag_final;
      if (|lag_final) begin
        lag_index <= final_index;
      end
    end
  end

  always_comb begin
    lag_value = '0;
    for (int l = 0; l < LAGS; l++) begin
      lag_value = lag_value | (accumulator[l] & {21{lag_index == INDEX_BITS'(l)}});
    end
  end

  assign lag_first = lag_valid & (lag_index == INDEX_BITS'(0));
  assign lag_last = lag_valid & (lag_index == INDEX_BITS'(LAGS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= lag_last;
    end
  end

  // Busy while a correlation still needs samples or streams its last lag
  assign corr_busy = training | (|tag_last[LAGS-2:0]) | (tag_last[LAGS-1] & sample_loaded) | lag_last | corr_done;

endmodule
