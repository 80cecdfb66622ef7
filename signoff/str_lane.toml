# Lane partition: implementation settings of release 2.0

include = ["signoff/str_lane.limits.toml", "signoff/str_lane.common.toml"]
design = "designs/str_lane.json"

# the final layout, with the spare cells; the top's hold ECO has the routed
# lane before the spares extracted with -D layout=build/pnr/str_lane
[vars]
layout = "build/spares/pnr/str_lane"

[files]
synth = "build/synth/str_lane/str_lane.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# area recovery: standard cells, spares included, at least 10% below
# release 1.4's 886,169 um2
[[goal]]
figure = "cell_area_um2"
max = 797500

# power at most release 1.4's, under the same workload
[[goal]]
figure = "power_mw"
max = 33.04
