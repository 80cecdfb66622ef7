# Lane partition: metal-only ECO 2 (release 1.4) on release 1.3's routed lane

include = ["signoff/str_lane.limits.toml", "signoff/str_lane.common.toml"]
design = "eco/eco2/str_lane.json"

[files]
synth = "build/eco2/synth/str_lane/str_lane.v"
def = "build/eco2/pnr/str_lane/final.def"
gds = "build/eco2/pnr/str_lane/final.gds"

# release 1.3's routed lane, rewired in metal and vias alone
[frozen]
start = "build/spares/pnr/str_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# the change's own targets: no cell is added, removed, moved or resized, and
# at most 1% of release 1.3's 46,426 nets are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 464
