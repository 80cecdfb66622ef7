# Top level: implementation settings of release 2.0

include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "designs/str_top.json"

# the final layout, with the spare cells
[files]
synth = "build/synth/str_top/str_top.v"
def = "build/spares/pnr/str_top/final.def"
gds = "build/spares/pnr/str_top/final.gds"

# the hardened lane with its spare cells, placed four times
[[macro]]
name = "str_lane"
lef = "build/spares/pnr/str_lane/str_lane.lef"
gds = "build/spares/pnr/str_lane/final.gds"
lib = { slow = "build/spares/pnr/str_lane/str_lane_slow.lib", typical = "build/spares/pnr/str_lane/str_lane_typ.lib", fast = "build/spares/pnr/str_lane/str_lane_fast.lib" }

# power at most release 1.4's, with four lanes sustained
[[goal]]
figure = "power_mw"
max = 153.35
