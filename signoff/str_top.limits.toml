# str_top: the specification's limits for the top level

kind = "block"
kit = "ihp-sg13g2"

# planned top cells: 11,000, doubled as a ceiling
cells = 22000

[limits]
# 3% per rail, shared equally with the lane partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# clocks in scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# AFE, south, per lane, on clk_smp
[[timing.port]]
name = "afe*"
modes = ["func"]
input_ns = [0.3, 3.6]

# FFT, north, on clk_core; no minimum is specified, so hold is checked at zero
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# demapper, east, on clk_core
[[timing.port]]
name = "dmp_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# configuration packets, east, on clk_core
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# sustained run: four lanes at 125 MS/s each
[[goal]]
figure = "bench_sustained_msps"
min = 125

# frozen outline: 4,078.56 x 2,551.50 um, lanes at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 10407000
