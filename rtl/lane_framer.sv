// Lane framer

module lane_framer #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [47:0] fifo_data,
  output logic        fifo_pop,
  output logic        fifo_clear,
  input  logic        fifo_flush,
  input  logic        fifo_overflow,

  input  logic        ctrl_run,
  input  logic        run_start,
  input  logic [7:0]  sync_period,
  input  logic [17:0] lock_threshold,

  output logic        corr_clock_enable,
  output logic        sample_valid,
  output logic [11:0] sample_data,
  output logic        corr_start,
  input  logic        corr_busy,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic [5:0]  search_p,
  input  logic [5:0]  search_s,
  input  logic [7:0]  search_w,
  input  logic [17:0] search_peak,

  output logic        dl_clear,
  output logic        dl_word_valid,
  output logic [47:0] dl_word_data,
  output logic        dl_window_valid,
  output logic [9:0]  dl_window_start,
  input  logic        dl_buffer_full,
  input  logic        dl_overrun,
  input  logic        dl_window_sent,

  output logic [1:0]  timing_state,
  output logic [5:0]  timing_p,
  output logic [5:0]  timing_s,
  output logic [7:0]  timing_w,
  output logic        loss_event,
  output logic        overrun_event,
  output logic        weak_event,
  output logic        search_taken,
  output logic        start_change,
  output logic [7:0]  start_delta,
  output logic        window_sent
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACQUIRING = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  localparam logic [9:0] SYMBOL_LAST = 10'd543;
  localparam logic [9:0] EXTENDED_LAST = 10'(543 + LAGS);
  localparam logic [9:0] SYMBOL_LENGTH = 10'd544;
  localparam logic [9:0] LAG_SPAN = 10'(LAGS);
  localparam logic [9:0] ENABLE_LEAD = 10'd8;
  localparam logic [9:0] START_HOLD = 10'd16;
  localparam logic [2:0] START_WAIT = 3'd4;

  // The window of a data symbol is fixed at this sample of the symbol. The
  // previous window's last sample (at most sample LAGS - 34 of this symbol)
  // and the sync symbol's search result (300 cycles after its last lag) are
  // both earlier, and the earliest possible last sample (511) is later.
  localparam logic [9:0] DECISION_POSITION = 10'd448;

  logic [1:0]  state;
  logic        running;
  logic        loss;
  logic        stop;
  logic [2:0]  start_wait;

  logic [2:0]  samples_left;
  logic [11:0] next_sample;
  logic        keep_word;
  logic        emit;

  logic [9:0]  sample_count;
  logic [9:0]  symbol_position;
  logic [9:0]  symbol_last;
  logic        symbol_extended;
  logic [7:0]  symbol_index;
  logic [7:0]  period_last;
  logic [9:0]  symbol_start;
  logic        at_start;
  logic        at_nominal_end;
  logic        at_last;
  logic        move_due;
  logic        move_pending;
  logic [9:0]  lock_offset;
  logic [9:0]  position_step;
  logic        correlated_now;
  logic        current_eligible;
  logic        previous_eligible;
  logic [7:0]  miss_count;

  logic        result_used;
  logic        peak_reached;
  logic        update_pending;
  logic [5:0]  pending_p;
  logic [5:0]  pending_s;
  logic [7:0]  pending_w;

  logic        decide;
  logic        window_calc;
  logic        window_calc_last;
  logic        window_armed;
  logic [7:0]  window_end_count;
  logic [7:0]  word_count;

  logic        enable_next;

  // run control
  assign running = (state != IDLE);
  assign loss = running & ~run_start & (dl_buffer_full | fifo_overflow | (fifo_flush & (start_wait == 3'd0)));
  assign stop = running & ~run_start & ~loss & ~ctrl_run & (start_wait == 3'd0);

  // pop at the sample rate, and drain the FIFO while idle
  assign keep_word = running & (start_wait == 3'd0) & (samples_left <= 3'd1) & ~loss & ~stop;
  assign fifo_pop = fifo_valid & ~fifo_flush & ~run_start & (keep_word | ~running);
  assign emit = running & (samples_left != 3'd0) & ~loss & ~stop & ~run_start;

  // symbol position
  assign symbol_last = symbol_extended ? EXTENDED_LAST : SYMBOL_LAST;
  assign at_start = (symbol_position == 10'd0);
  assign at_nominal_end = (symbol_position == SYMBOL_LAST);
  assign period_last = sync_period - 8'd1;
  assign correlated_now = (state == ACQUIRING) | (symbol_index == 8'd0);

  // A symbol that would be the last miss of a period is lengthened by LAGS
  // before its own result is known, because that result comes after its
  // nominal end. A lock then pulls the next symbol back to the nominal end.
  assign move_due = (state == ACQUIRING) & (miss_count >= period_last);
  assign at_last = symbol_extended ? (symbol_position >= EXTENDED_LAST) : ((symbol_position >= SYMBOL_LAST) & ~move_due);
  assign lock_offset = symbol_extended ? (10'd0 - SYMBOL_LENGTH) : LAG_SPAN;
  assign position_step = {9'd0, emit};

  // search results for the previous symbol
  assign peak_reached = (search_peak >= lock_threshold);
  assign result_used = search_done & previous_eligible & running & ~run_start & ~loss & ~stop;
  assign search_taken = result_used;

  // window decision
  assign decide = emit & (state == LOCKED) & (symbol_index != 8'd0) & (symbol_position == DECISION_POSITION);

  // The samples are taken from the word held for the delay line, the first
  // one while four are left.
  always_comb begin
    case (samples_left)
      3'd4: next_sample = dl_word_data[11:0];
      3'd3: next_sample = dl_word_data[23:12];
      3'd2: next_sample = dl_word_data[35:24];
      default: next_sample = dl_word_data[47:36];
    endcase
  end

  // stream of samples and words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_left <= '0;
      sample_valid <= 1'b0;
      sample_data <= '0;
      dl_word_valid <= 1'b0;
      dl_word_data <= '0;
      word_count <= '0;
    end else begin
      sample_valid <= emit;
      dl_word_valid <= fifo_pop & keep_word;
      if (emit) begin
        sample_data <= next_sample;
      end
      if (run_start | loss | stop) begin
        samples_left <= '0;
      end else if (fifo_pop & keep_word) begin
        samples_left <= 3'd4;
      end else if (emit) begin
        samples_left <= samples_left - 3'd1;
      end
      if (fifo_pop & keep_word) begin
        dl_word_data <= fifo_data;
        word_count <= word_count + 8'd1;
      end
      if (run_start) begin
        word_count <= '0;
      end
    end
  end

  // state, symbols and search results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_wait <= '0;
      sample_count <= '0;
      symbol_position <= '0;
      symbol_extended <= 1'b0;
      symbol_index <= '0;
      symbol_start <= '0;
      current_eligible <= 1'b0;
      previous_eligible <= 1'b0;
      miss_count <= '0;
      move_pending <= 1'b0;
      update_pending <= 1'b0;
      pending_p <= '0;
      pending_s <= '0;
      pending_w <= '0;
      timing_p <= '0;
      timing_s <= '0;
      timing_w <= '0;
      corr_start <= 1'b0;
      weak_event <= 1'b0;
      start_change <= 1'b0;
      start_delta <= '0;
    end else begin
      corr_start <= emit & at_start & correlated_now;
      weak_event <= 1'b0;
      start_change <= 1'b0;

      // A flush seen before the first word of a run is the end of a reset and
      // not a loss, so the start waits for it.
      if ((start_wait != 3'd0) & ~fifo_flush) begin
        start_wait <= start_wait - 3'd1;
      end

      // step through the symbol
      if (emit) begin
        sample_count <= sample_count + 10'd1;
        if (at_start) begin
          symbol_start <= sample_count;
          current_eligible <= correlated_now;
        end
        // Hand the symbol over at its nominal end, so that a result that
        // comes while it is lengthened is taken as its own.
        if (at_nominal_end) begin
          previous_eligible <= current_eligible;
          current_eligible <= 1'b0;
        end
        if (at_nominal_end & ~symbol_extended & move_due) begin
          symbol_extended <= 1'b1;
          move_pending <= 1'b1;
        end
        if (at_last) begin
          symbol_position <= '0;
          symbol_extended <= 1'b0;
          if (symbol_index >= period_last) begin
            symbol_index <= '0;
          end else begin
            symbol_index <= symbol_index + 8'd1;
          end
        end else begin
          symbol_position <= symbol_position + 10'd1;
        end
      end

      // apply a new start to the windows
      if (decide & update_pending) begin
        update_pending <= 1'b0;
        timing_p <= pending_p;
        timing_s <= pending_s;
        timing_w <= pending_w;
        start_change <= (pending_w != timing_w);
        start_delta <= pending_w - timing_w;
      end

      // use the search result
      if (result_used) begin
        previous_eligible <= 1'b0;
        if (state == ACQUIRING) begin
          if (peak_reached) begin
            state <= LOCKED;
            symbol_index <= 8'd1;
            current_eligible <= 1'b0;
            miss_count <= '0;
            move_pending <= 1'b0;
            timing_p <= search_p;
            timing_s <= search_s;
            timing_w <= search_w;
            // undo the move
            if (move_pending) begin
              symbol_position <= symbol_position + position_step + lock_offset;
              symbol_start <= sample_count - symbol_position - lock_offset;
              symbol_extended <= 1'b0;
            end
          end else if (move_pending) begin
            // keep the move
            miss_count <= '0;
            move_pending <= 1'b0;
          end else begin
            miss_count <= miss_count + 8'd1;
          end
        end else if (peak_reached) begin
          update_pending <= 1'b1;
          pending_p <= search_p;
          pending_s <= search_s;
          pending_w <= search_w;
        end else begin
          weak_event <= 1'b1;
        end
      end

      // stop, lose or restart timing
      if (loss | stop) begin
        state <= IDLE;
        current_eligible <= 1'b0;
        previous_eligible <= 1'b0;
        move_pending <= 1'b0;
        update_pending <= 1'b0;
      end
      if (run_start) begin
        state <= ACQUIRING;
        start_wait <= START_WAIT;
        sample_count <= '0;
        symbol_position <= '0;
        symbol_extended <= 1'b0;
        symbol_index <= '0;
        symbol_start <= '0;
        current_eligible <= 1'b0;
        previous_eligible <= 1'b0;
        miss_count <= '0;
        move_pending <= 1'b0;
        update_pending <= 1'b0;
      end
    end
  end

  // Window of each data symbol. The word count is one past the window's last
  // word in the cycle that word goes to the delay line, and the window start
  // holds until the next decision, which comes after that word.
  assign window_end_count = dl_window_start[9:2] + 8'd128 + {7'd0, dl_window_start[1:0] != 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_calc <= 1'b0;
      window_calc_last <= 1'b0;
      window_armed <= 1'b0;
      dl_window_start <= '0;
      dl_window_valid <= 1'b0;
    end else begin
      window_calc <= decide;
      window_calc_last <= window_calc;
      dl_window_valid <= 1'b0;
      if (window_calc) begin
        dl_window_start <= symbol_start + {2'b00, timing_w};
      end
      if (window_calc_last) begin
        window_armed <= 1'b1;
      end
      if (window_armed & dl_word_valid & (word_count == window_end_count)) begin
        dl_window_valid <= 1'b1;
        window_armed <= 1'b0;
      end
      if (run_start | loss | stop) begin
        window_calc <= 1'b0;
        window_calc_last <= 1'b0;
        window_armed <= 1'b0;
      end
    end
  end

  // correlator clock enable
  assign enable_next = corr_busy
                     | search_busy
                     | run_start
                     | (start_wait != 3'd0)
                     | (state == ACQUIRING)
                     | ((state == LOCKED) & (symbol_index >= period_last) & (symbol_position >= symbol_last - ENABLE_LEAD))
                     | ((state == LOCKED) & (symbol_index == 8'd0) & (symbol_position < START_HOLD));

  // events and clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_clock_enable <= 1'b0;
      fifo_clear <= 1'b0;
      dl_clear <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      corr_clock_enable <= enable_next;
      fifo_clear <= run_start;
      dl_clear <= run_start | loss | stop;
      loss_event <= loss;
    end
  end

  assign timing_state = state;
  assign overrun_event = dl_overrun;
  assign window_sent = dl_window_sent;

endmodule
