# Top level: metal-only ECO 2 (release 1.4) on release 1.3's routed top

include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "eco/eco2/str_top.json"

[files]
synth = "build/eco2/synth/str_top/str_top.v"
def = "build/eco2/pnr/str_top/final.def"
gds = "build/eco2/pnr/str_top/final.gds"

# the lane of release 1.4, placed four times; its abstract is release 1.3's
[[macro]]
name = "str_lane"
lef = "build/eco2/pnr/str_lane/str_lane.lef"
gds = "build/eco2/pnr/str_lane/final.gds"
lib = { slow = "build/eco2/pnr/str_lane/str_lane_slow.lib", typical = "build/eco2/pnr/str_lane/str_lane_typ.lib", fast = "build/eco2/pnr/str_lane/str_lane_fast.lib" }

# release 1.3's routed top, rewired in metal and vias alone
[frozen]
start = "build/spares/pnr/str_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal2", "TopVia2"]

# the change's own targets: no cell is added, removed, moved or resized, and
# at most 1% of release 1.3's 16,380 nets are routed again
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
max = 163
