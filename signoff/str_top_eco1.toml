# Top level: functional ECO 1 (release 1.2) on release 1.1's routed top

include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "eco/eco1/str_top.json"

[files]
synth = "build/eco1/synth/str_top/str_top.v"
def = "build/eco1/pnr/str_top/final.def"
gds = "build/eco1/pnr/str_top/final.gds"

# the ECO'd lane, placed four times
[[macro]]
name = "str_lane"
lef = "build/eco1/pnr/str_lane/str_lane.lef"
gds = "build/eco1/pnr/str_lane/final.gds"
lib = { slow = "build/eco1/pnr/str_lane/str_lane_slow.lib", typical = "build/eco1/pnr/str_lane/str_lane_typ.lib", fast = "build/eco1/pnr/str_lane/str_lane_fast.lib" }

# release 1.1's routed top after its hold ECO, changed only where the patch
# needs it
[frozen]
start = "build/pnr/str_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]

# the ECO's own targets: no kept cell moves, and at most 1% of release 1.1's
# 16,234 nets are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 162
