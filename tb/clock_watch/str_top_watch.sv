// Top clock and LANE_STATE watches for make clock-watch

// Bound into every bank macro, they report each rise of the macros' two clock
// pins to the top bench's package str_top_bank_watch and drive nothing. The
// macros stay instances in both netlists, where the clock gate cells are
// flattened away, so the watches see the bank clocks at every level.

module str_top_bank_clock_watch (
  input wire A_CLK,
  input wire B_CLK
);
  int lane = -1;

  initial begin
    lane = str_top_bank_watch::lane_of($sformatf("%m"));
    str_top_bank_watch::watches++;
    if (lane < 0)
      str_top_bank_watch::unnamed++;
  end

  always @(posedge A_CLK)
    str_top_bank_watch::rise(lane, $realtime);

  always @(posedge B_CLK)
    str_top_bank_watch::rise(lane, $realtime);
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist str_top_bank_clock_watch u_bank_clock_watch (.A_CLK(A_CLK), .B_CLK(B_CLK));

// LANE_STATE as the packet decoder holds it, sampled after each rising edge.
// It reaches into the design, which the sign-off bench may not, and finds the
// decoder as a module only in the RTL, on which make clock-watch runs.
module str_top_lane_state_watch (
  input wire clk,
  input wire rst_n,
  input wire [3:0] lane_clock_en,
  input wire [3:0] lane_up
);
  initial
    str_top_bank_watch::state_watches++;

  always @(negedge clk)
    str_top_bank_watch::lane_state({lane_up, lane_clock_en}, !rst_n, $realtime);
endmodule

bind pkt_decoder str_top_lane_state_watch u_lane_state_watch (.clk(clk), .rst_n(rst_n), .lane_clock_en(lane_clock_en), .lane_up(lane_up));
