# Lane partition: spare cells (release 1.3) on release 1.2's routed lane

include = ["signoff/str_lane.limits.toml", "signoff/str_lane.common.toml"]
design = "eco/eco1/str_lane.json"

[files]
synth = "build/eco1/synth/str_lane/str_lane.v"
def = "build/spares/pnr/str_lane/final.def"
gds = "build/spares/pnr/str_lane/final.gds"

# release 1.2's routed lane with spare cells in the place of fill
[frozen]
start = "build/eco1/pnr/str_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_*", "u_regs.sync_period[0]", "u_regs.request_data[18]", "u_framer.word_hold[25]", "u_framer.symbol_start[1]"]
reason = "The spare cells, with their enable gates, clock, reset and scan enable buffers, chain delay cells and tie cells, are added in the place of fillers, all named spare_. Their flops join the clock tree under their own enable gates and the scan chains of their units, each cluster's four between two registers of its unit on one clock leaf. The four registers named here follow a cluster in its chain: their scan input now comes from the last spare flop, so their logic differs in shift mode alone. Every start cell keeps its place."

# the stage's own targets: no start cell moves or goes, and at most 1% of
# release 1.2's 46,096 nets are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 460
