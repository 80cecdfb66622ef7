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
except = []
reason = "to be filled"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 460
