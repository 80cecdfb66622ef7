// Receive timing lane

module str_lane #(
  parameter int LAGS = 24
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic [11:0] afe_data,
  input  logic        afe_valid,

  output logic        win_request,
  input  logic        win_grant,
  output logic [47:0] win_data,
  output logic        win_valid,
  input  logic        win_ready,
  output logic        win_last,
  output logic        win_overrun,

  input  logic [31:0] tone_data,
  input  logic [7:0]  tone_index,
  input  logic        tone_valid,
  output logic        tone_ready,

  output logic [25:0] eq_data,
  output logic [7:0]  eq_index,
  output logic [1:0]  eq_flags,
  output logic        eq_valid,
  input  logic        eq_ready,

  input  logic [1:0]  cfg_lane_index,
  input  logic        cfg_lane_en,
  output logic        cfg_alive,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic        cfg_tap,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  cfg_epoch,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [7:0]  cfg_error,
  output logic [63:0] cfg_rdata,
  output logic        cfg_event,
  output logic [31:0] cfg_status
);

  // Lane clocks and resets
  logic lane_clk;
  logic corr_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic corr_clock_enable;

  clock_gate u_entry_gate (
    .clk       (clk_core),
    .enable    (cfg_lane_en),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  clock_gate u_corr_gate (
    .clk       (clk_core),
    .enable    (corr_clock_enable & cfg_lane_en),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  // Keep the lane enable out of the reset in test mode, since it comes from
  // a top register that shifts with the chains.
  logic lane_reset_n;
  assign lane_reset_n = rst_core_n & (cfg_lane_en | test_mode);

  reset_sync u_core_reset (
    .clk       (lane_clk),
    .rst_in_n  (lane_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // flag the clk_core logic out of reset
  always_ff @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_alive <= 1'b0;
    end else begin
      cfg_alive <= 1'b1;
    end
  end

  // Chains are stitched after placement, so scan_in drives nothing until
  // then. The lane's number is fixed by the top and no unit uses it.
  assign scan_out = 10'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] scan_unused;
  logic [1:0] lane_index;
  assign scan_unused = scan_in;
  assign lane_index = cfg_lane_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sample capture and crossing
  logic        capture_clear;
  logic        word_valid;
  logic [47:0] word_data;
  logic        fifo_valid;
  logic [47:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_clear;
  logic        fifo_flush;
  logic        fifo_overflow;

  afe_capture u_capture (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .clear      (capture_clear),
    .afe_data   (afe_data),
    .afe_valid  (afe_valid),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  cdc_fifo u_fifo (
    .wr_clk      (clk_smp),
    .wr_rst_n    (smp_rst_n),
    .rd_clk      (lane_clk),
    .rd_rst_n    (core_rst_n),
    .wr_valid    (word_valid),
    .wr_data     (word_data),
    .wr_clear    (capture_clear),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_pop      (fifo_pop),
    .rd_clear    (fifo_clear),
    .rd_flush    (fifo_flush),
    .rd_overflow (fifo_overflow)
  );

  // Framing, correlation and search
  logic        ctrl_run;
  logic        run_start;
  logic [14:0] seed;
  logic [3:0]  search_shift;
  logic [7:0]  search_threshold;
  logic [17:0] lock_threshold;
  logic [7:0]  sync_period;
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        corr_start;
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
  logic        search_taken;
  logic        start_change;
  logic [7:0]  start_delta;
  logic        window_sent;

  lane_framer #(
    .LAGS (LAGS)
  ) u_framer (
    .clk               (lane_clk),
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

  lag_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk          (corr_clk),
    .rst_n        (core_rst_n),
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
    .clk          (corr_clk),
    .rst_n        (core_rst_n),
    .run_start    (run_start),
    .lag_valid    (lag_valid),
    .lag_first    (lag_first),
    .lag_value    (lag_value),
    .corr_done    (corr_done),
    .shift        (search_shift),
    .threshold    (search_threshold),
    .search_busy  (search_busy),
    .search_done  (search_done),
    .search_p     (search_p),
    .search_s     (search_s),
    .search_w     (search_w),
    .search_peak  (search_peak)
  );

  // Delay line and window stream
  delay_line u_delay_line (
    .clk           (lane_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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

  // Registers, taps, realignment and equalizer
  logic        rotate_running;
  logic        status_hold;
  logic        epoch_step;
  logic        rotate_finish;
  logic [5:0]  aligned_p;
  logic [5:0]  aligned_s;
  logic [7:0]  aligned_w;
  logic        window_end;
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
    .clk              (lane_clk),
    .rst_n            (core_rst_n),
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
    .peak_load        (search_taken),
    .peak_value       (search_peak),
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
    .clk             (lane_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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

  // last beat of a window taken by the FFT
  assign window_end = win_valid & win_ready & win_last;

  realign u_realign (
    .clk               (lane_clk),
    .rst_n             (core_rst_n),
    .run_start         (run_start),
    .run_end           (dl_clear),
    .start_change      (start_change),
    .start_delta       (start_delta),
    .timing_p          (timing_p),
    .timing_s          (timing_s),
    .timing_w          (timing_w),
    .window_grant      (win_grant),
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
    .clk             (lane_clk),
    .rst_n           (core_rst_n),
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

endmodule
