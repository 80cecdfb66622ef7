// Behaviour of the kit's latch-based clock gate cell for make clock-watch

// The latch is open while CLK is low and holds GATE or SCE while CLK is high,
// so GCLK passes a whole high phase of CLK exactly when the enable was high
// before its rising edge. Written for this check from the cell's kind in the
// kit's Liberty (an integrated clock gate, latch_posedge_precontrol).
module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire CLK,
  input wire GATE,
  input wire SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
