// Receive timing block, four lanes

module str_top (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out,

  input  logic [11:0] afe0_data,
  input  logic        afe0_valid,
  input  logic [11:0] afe1_data,
  input  logic        afe1_valid,
  input  logic [11:0] afe2_data,
  input  logic        afe2_valid,
  input  logic [11:0] afe3_data,
  input  logic        afe3_valid,

  output logic [47:0] fft_smp_data,
  output logic        fft_smp_valid,
  input  logic        fft_smp_ready,

  input  logic [63:0] fft_tone_data,
  input  logic        fft_tone_valid,
  output logic        fft_tone_ready,

  output logic [63:0] dmp_data,
  output logic        dmp_valid,
  input  logic        dmp_ready,

  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,

  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready
);

  logic core_rst_n;

  // lane buses
  logic [3:0][11:0] afe_data;
  logic [3:0]       afe_valid;
  logic [3:0][9:0]  lane_scan_out;

  logic [3:0]       win_request;
  logic [3:0]       win_grant;
  logic [3:0][47:0] win_data;
  logic [3:0]       win_valid;
  logic [3:0]       win_ready;
  logic [3:0]       win_last;
  logic [3:0]       win_overrun;

  logic [3:0][31:0] tone_data;
  logic [3:0][7:0]  tone_index;
  logic [3:0]       tone_valid;
  logic [3:0]       tone_ready;

  logic [3:0][25:0] eq_data;
  logic [3:0][7:0]  eq_index;
  logic [3:0][1:0]  eq_flags;
  logic [3:0]       eq_valid;
  logic [3:0]       eq_ready;

  logic [3:0]       cfg_lane_en;
  logic [3:0]       lane_reset_n;
  logic [3:0]       lane_rst_n;
  logic [3:0]       cfg_alive;
  logic [3:0]       cfg_req;
  logic             cfg_write;
  logic             cfg_tap;
  logic [7:0]       cfg_addr;
  logic [7:0]       cfg_epoch;
  logic [63:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][7:0]  cfg_error;
  logic [3:0][63:0] cfg_rdata;
  logic [3:0]       cfg_event;
  logic [3:0][31:0] cfg_status;

  // top control
  logic [3:0]  lane_active;
  logic [3:0]  lane_busy;
  logic [3:0]  lane_drained;
  logic [31:0] dropped;
  logic [3:0]  reorder_free;
  logic [3:0]  reorder_empty;
  logic [3:0]  merge_valid;
  logic [3:0]  merge_idle;
  logic [3:0]  tone_write;
  logic [6:0]  tone_beat;
  logic [63:0] tone_pair;

  // release the core reset of the top logic
  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Hold each lane in reset while the top is in reset or the lane's reset
  // register is low. Test mode leaves the lanes' resets to rst_core_n alone,
  // so that the shifting reset register cannot clear a lane's chains.
  assign lane_rst_n = {4{rst_core_n}} & (lane_reset_n | {4{test_mode}});

  // A lane that has never been started has had no reset edge and no clock,
  // so in simulation its outputs hold their start values. Its equalized
  // tones are ignored until the top releases its reset, as are its grants,
  // alive flag and events inside the packet decoder.
  assign merge_valid = eq_valid & lane_reset_n;

  assign afe_data = {afe3_data, afe2_data, afe1_data, afe0_data};
  assign afe_valid = {afe3_valid, afe2_valid, afe1_valid, afe0_valid};

  // Chains 40 to 43 are stitched after placement, so until then their inputs
  // are left open and their outputs read low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[43:40];
  assign scan_out = {4'd0, lane_scan_out};

  // lanes
  str_lane u_lane0 (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .rst_core_n     (lane_rst_n[0]),
    .rst_smp_n      (rst_smp_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:0]),
    .scan_out       (lane_scan_out[0]),
    .afe_data       (afe_data[0]),
    .afe_valid      (afe_valid[0]),
    .win_request    (win_request[0]),
    .win_grant      (win_grant[0]),
    .win_data       (win_data[0]),
    .win_valid      (win_valid[0]),
    .win_ready      (win_ready[0]),
    .win_last       (win_last[0]),
    .win_overrun    (win_overrun[0]),
    .tone_data      (tone_data[0]),
    .tone_index     (tone_index[0]),
    .tone_valid     (tone_valid[0]),
    .tone_ready     (tone_ready[0]),
    .eq_data        (eq_data[0]),
    .eq_index       (eq_index[0]),
    .eq_flags       (eq_flags[0]),
    .eq_valid       (eq_valid[0]),
    .eq_ready       (eq_ready[0]),
    .cfg_lane_index (2'd0),
    .cfg_lane_en    (cfg_lane_en[0]),
    .cfg_alive      (cfg_alive[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_tap        (cfg_tap),
    .cfg_addr       (cfg_addr),
    .cfg_epoch      (cfg_epoch),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_error      (cfg_error[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_event      (cfg_event[0]),
    .cfg_status     (cfg_status[0])
  );

  str_lane u_lane1 (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .rst_core_n     (lane_rst_n[1]),
    .rst_smp_n      (rst_smp_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:10]),
    .scan_out       (lane_scan_out[1]),
    .afe_data       (afe_data[1]),
    .afe_valid      (afe_valid[1]),
    .win_request    (win_request[1]),
    .win_grant      (win_grant[1]),
    .win_data       (win_data[1]),
    .win_valid      (win_valid[1]),
    .win_ready      (win_ready[1]),
    .win_last       (win_last[1]),
    .win_overrun    (win_overrun[1]),
    .tone_data      (tone_data[1]),
    .tone_index     (tone_index[1]),
    .tone_valid     (tone_valid[1]),
    .tone_ready     (tone_ready[1]),
    .eq_data        (eq_data[1]),
    .eq_index       (eq_index[1]),
    .eq_flags       (eq_flags[1]),
    .eq_valid       (eq_valid[1]),
    .eq_ready       (eq_ready[1]),
    .cfg_lane_index (2'd1),
    .cfg_lane_en    (cfg_lane_en[1]),
    .cfg_alive      (cfg_alive[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_tap        (cfg_tap),
    .cfg_addr       (cfg_addr),
    .cfg_epoch      (cfg_epoch),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_error      (cfg_error[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_event      (cfg_event[1]),
    .cfg_status     (cfg_status[1])
  );

  str_lane u_lane2 (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .rst_core_n     (lane_rst_n[2]),
    .rst_smp_n      (rst_smp_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[29:20]),
    .scan_out       (lane_scan_out[2]),
    .afe_data       (afe_data[2]),
    .afe_valid      (afe_valid[2]),
    .win_request    (win_request[2]),
    .win_grant      (win_grant[2]),
    .win_data       (win_data[2]),
    .win_valid      (win_valid[2]),
    .win_ready      (win_ready[2]),
    .win_last       (win_last[2]),
    .win_overrun    (win_overrun[2]),
    .tone_data      (tone_data[2]),
    .tone_index     (tone_index[2]),
    .tone_valid     (tone_valid[2]),
    .tone_ready     (tone_ready[2]),
    .eq_data        (eq_data[2]),
    .eq_index       (eq_index[2]),
    .eq_flags       (eq_flags[2]),
    .eq_valid       (eq_valid[2]),
    .eq_ready       (eq_ready[2]),
    .cfg_lane_index (2'd2),
    .cfg_lane_en    (cfg_lane_en[2]),
    .cfg_alive      (cfg_alive[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_tap        (cfg_tap),
    .cfg_addr       (cfg_addr),
    .cfg_epoch      (cfg_epoch),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_error      (cfg_error[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_event      (cfg_event[2]),
    .cfg_status     (cfg_status[2])
  );

  str_lane u_lane3 (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .rst_core_n     (lane_rst_n[3]),
    .rst_smp_n      (rst_smp_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:30]),
    .scan_out       (lane_scan_out[3]),
    .afe_data       (afe_data[3]),
    .afe_valid      (afe_valid[3]),
    .win_request    (win_request[3]),
    .win_grant      (win_grant[3]),
    .win_data       (win_data[3]),
    .win_valid      (win_valid[3]),
    .win_ready      (win_ready[3]),
    .win_last       (win_last[3]),
    .win_overrun    (win_overrun[3]),
    .tone_data      (tone_data[3]),
    .tone_index     (tone_index[3]),
    .tone_valid     (tone_valid[3]),
    .tone_ready     (tone_ready[3]),
    .eq_data        (eq_data[3]),
    .eq_index       (eq_index[3]),
    .eq_flags       (eq_flags[3]),
    .eq_valid       (eq_valid[3]),
    .eq_ready       (eq_ready[3]),
    .cfg_lane_index (2'd3),
    .cfg_lane_en    (cfg_lane_en[3]),
    .cfg_alive      (cfg_alive[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_tap        (cfg_tap),
    .cfg_addr       (cfg_addr),
    .cfg_epoch      (cfg_epoch),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_error      (cfg_error[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_event      (cfg_event[3]),
    .cfg_status     (cfg_status[3])
  );

  // arbitrate the FFT and return its tones
  fft_arbiter u_fft_arbiter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .lane_active    (lane_active),
    .reorder_free   (reorder_free),
    .lane_busy      (lane_busy),
    .dropped        (dropped),
    .win_request    (win_request),
    .win_grant      (win_grant),
    .win_data       (win_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_last       (win_last),
    .win_overrun    (win_overrun),
    .fft_smp_data   (fft_smp_data),
    .fft_smp_valid  (fft_smp_valid),
    .fft_smp_ready  (fft_smp_ready),
    .fft_tone_data  (fft_tone_data),
    .fft_tone_valid (fft_tone_valid),
    .fft_tone_ready (fft_tone_ready),
    .tone_write     (tone_write),
    .tone_beat      (tone_beat),
    .tone_pair      (tone_pair)
  );

  // reorder tones per lane
  tone_reorder u_reorder0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .expect_tones (lane_busy[0]),
    .write_valid  (tone_write[0]),
    .write_beat   (tone_beat),
    .write_pair   (tone_pair),
    .half_free    (reorder_free[0]),
    .empty        (reorder_empty[0]),
    .tone_data    (tone_data[0]),
    .tone_index   (tone_index[0]),
    .tone_valid   (tone_valid[0]),
    .tone_ready   (tone_ready[0])
  );

  tone_reorder u_reorder1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .expect_tones (lane_busy[1]),
    .write_valid  (tone_write[1]),
    .write_beat   (tone_beat),
    .write_pair   (tone_pair),
    .half_free    (reorder_free[1]),
    .empty        (reorder_empty[1]),
    .tone_data    (tone_data[1]),
    .tone_index   (tone_index[1]),
    .tone_valid   (tone_valid[1]),
    .tone_ready   (tone_ready[1])
  );

  tone_reorder u_reorder2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .expect_tones (lane_busy[2]),
    .write_valid  (tone_write[2]),
    .write_beat   (tone_beat),
    .write_pair   (tone_pair),
    .half_free    (reorder_free[2]),
    .empty        (reorder_empty[2]),
    .tone_data    (tone_data[2]),
    .tone_index   (tone_index[2]),
    .tone_valid   (tone_valid[2]),
    .tone_ready   (tone_ready[2])
  );

  tone_reorder u_reorder3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .expect_tones (lane_busy[3]),
    .write_valid  (tone_write[3]),
    .write_beat   (tone_beat),
    .write_pair   (tone_pair),
    .half_free    (reorder_free[3]),
    .empty        (reorder_empty[3]),
    .tone_data    (tone_data[3]),
    .tone_index   (tone_index[3]),
    .tone_valid   (tone_valid[3]),
    .tone_ready   (tone_ready[3])
  );

  // pack equalized tones for the demapper
  tone_merge u_tone_merge (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .eq_data   (eq_data),
    .eq_index  (eq_index),
    .eq_flags  (eq_flags),
    .eq_valid  (merge_valid),
    .eq_ready  (eq_ready),
    .tone_sent (tone_valid & tone_ready),
    .lane_idle (merge_idle),
    .dmp_data  (dmp_data),
    .dmp_valid (dmp_valid),
    .dmp_ready (dmp_ready)
  );

  // A stopping lane is drained once nothing of it is left on the bus, in the
  // FFT, in its banks, in its equalizer or in the merge.
  assign lane_drained = ~lane_busy & reorder_empty & merge_idle;

  // decode packets and own the top registers
  pkt_decoder u_pkt_decoder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .lane_clock_en (cfg_lane_en),
    .lane_reset_n  (lane_reset_n),
    .lane_active   (lane_active),
    .lane_alive    (cfg_alive),
    .lane_drained  (lane_drained),
    .dropped       (dropped),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_tap       (cfg_tap),
    .cfg_addr      (cfg_addr),
    .cfg_epoch     (cfg_epoch),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .cfg_event     (cfg_event),
    .cfg_status    (cfg_status)
  );


endmodule
