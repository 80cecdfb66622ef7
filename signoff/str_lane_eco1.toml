# Lane partition: functional ECO 1 (release 1.2) on release 1.1's routed lane

include = ["signoff/str_lane.limits.toml", "signoff/str_lane.common.toml"]
design = "eco/eco1/str_lane.json"

[files]
synth = "build/eco1/synth/str_lane/str_lane.v"
def = "build/eco1/pnr/str_lane/final.def"
gds = "build/eco1/pnr/str_lane/final.gds"

# release 1.1's routed lane, changed only where the patch needs it
[frozen]
start = "build/pnr/str_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_regs.peak*", "eco1_gate_*"]
reason = "The patch adds the PEAK registers (u_regs.peak) behind three enable gates of their own, each with the buffer that every enable gate has (eco1_gate_N and eco1_gate_N_buf); they join the clock tree under the entry gate. Every start cell keeps its place."

# the ECO's own targets: no kept cell moves, and at most 1% of release 1.1's
# 46,041 nets are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 460
