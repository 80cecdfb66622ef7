# Lane partition: implementation settings of release 2.0

include = ["signoff/str_lane.limits.toml", "signoff/str_lane.common.toml"]
design = "designs/str_lane.json"

# the final layout, with the spare cells
[files]
synth = "build/synth/str_lane/str_lane.v"
def = "build/spares/pnr/str_lane/final.def"
gds = "build/spares/pnr/str_lane/final.gds"

# area recovery: standard cells, spares included, at least 10% below
# release 1.4's 886,169 um2
[[goal]]
figure = "cell_area_um2"
max = 797500

# power at most release 1.4's, under the same workload
[[goal]]
figure = "power_mw"
max = 33.04
