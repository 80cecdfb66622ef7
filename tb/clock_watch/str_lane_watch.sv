// Lane clock watches for make clock-watch

// Bound into the clock gate cells and the SRAM macros, they report each rise
// of a gated clock to the lane bench's package str_lane_clock_watch and drive
// nothing. Netlists flatten the gate cells away but keep the macros, so there
// the entry clock is seen at the macros alone and the correlator clock not at
// all.

module str_lane_gate_watch (
  input wire GCLK
);
  int watch;

  initial
    watch = str_lane_clock_watch::attach($sformatf("%m"), 0);

  always @(posedge GCLK)
    str_lane_clock_watch::rise(watch, $realtime);
endmodule

module str_lane_macro_watch (
  input wire A_CLK
);
  int watch;

  initial
    watch = str_lane_clock_watch::attach($sformatf("%m"), 1);

  always @(posedge A_CLK)
    str_lane_clock_watch::rise(watch, $realtime);
endmodule

bind sg13g2_slgcp_1 str_lane_gate_watch u_gate_watch (.GCLK(GCLK));
bind RM_IHPSG13_1P_256x48_c2_bm_bist str_lane_macro_watch u_clock_watch (.A_CLK(A_CLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist str_lane_macro_watch u_clock_watch (.A_CLK(A_CLK));
