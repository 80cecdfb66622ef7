# Top level: implementation settings of release 1.1

include = ["signoff/str_top.limits.toml", "signoff/str_top.common.toml"]
design = "designs/str_top.json"

[files]
synth = "build/synth/str_top/str_top.v"
def = "build/pnr/str_top/final.def"
gds = "build/pnr/str_top/final.gds"

# the hardened lane, placed four times
[[macro]]
name = "str_lane"
lef = "build/pnr/str_lane/str_lane.lef"
gds = "build/pnr/str_lane/final.gds"
lib = { slow = "build/pnr/str_lane/str_lane_slow.lib", typical = "build/pnr/str_lane/str_lane_typ.lib", fast = "build/pnr/str_lane/str_lane_fast.lib" }
