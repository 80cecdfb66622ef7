# Top level: spare cells (release 1.3) on release 1.2's routed top

include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "eco/eco1/str_top.json"

[files]
synth = "build/eco1/synth/str_top/str_top.v"
def = "build/spares/pnr/str_top/final.def"
gds = "build/spares/pnr/str_top/final.gds"

# the lane of release 1.3, placed four times
[[macro]]
name = "str_lane"
lef = "build/spares/pnr/str_lane/str_lane.lef"
gds = "build/spares/pnr/str_lane/final.gds"
lib = { slow = "build/spares/pnr/str_lane/str_lane_slow.lib", typical = "build/spares/pnr/str_lane/str_lane_typ.lib", fast = "build/spares/pnr/str_lane/str_lane_fast.lib" }

# release 1.2's routed top with spare cells in the place of fill
[frozen]
start = "build/eco1/pnr/str_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["TopMetal2", "TopVia2"]
except = ["spare_*", "u_pkt_decoder.status_word[31]", "u_pkt_decoder.payload_high[16]"]
reason = "The spare cells, with their enable gates, clock, reset and scan enable buffers, chain delay cells and tie cells, are added in the place of fillers, all named spare_. Their flops join the clock tree under their own enable gates and the scan chains of pkt_decoder, each cluster's four between two registers of pkt_decoder on one clock leaf. The two registers named here follow a cluster in its chain: their scan input now comes from the last spare flop, so their logic differs in shift mode alone. Every start cell keeps its place."

# the stage's own targets: no start cell moves or goes, and at most 1% of
# release 1.2's 16,234 nets are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 162
