# Lane partition: implementation settings of release 1.1

include = ["signoff/str_lane.limits.toml", "signoff/str_lane.common.toml"]
design = "designs/str_lane.json"

[files]
synth = "build/synth/str_lane/str_lane.v"
def = "build/pnr/str_lane/final.def"
gds = "build/pnr/str_lane/final.gds"
