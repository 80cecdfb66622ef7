// Lane clock watches for make clock-watch

// Bound into the clock gate cells and the SRAM macros, they report each rise
// of a gated clock to the lane bench's package str_lane_clock_watch and drive
// nothing. Netlists flatten the gate cells away but keep the macros, so there
// the entry clock is seen at the macros alone and the correlator clock not at
// all.

module str_lane_gate_watch #(
  parameter bit MACRO = 0
) (
  input wire CLK
);
  int watch;

  initial
    watch = str_lane_clock_watch::attach($sformatf("%m"), MACRO);

  always @(posedge CLK)
    str_lane_clock_watch::rise(watch, $realtime);
endmodule

bind sg13g2_slgcp_1 str_lane_gate_watch u_gate_watch (.CLK(GCLK));
bind RM_IHPSG13_1P_256x48_c2_bm_bist str_lane_gate_watch #(.MACRO(1)) u_clock_watch (.CLK(A_CLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist str_lane_gate_watch #(.MACRO(1)) u_clock_watch (.CLK(A_CLK));
