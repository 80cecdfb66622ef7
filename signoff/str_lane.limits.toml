# str_lane: the specification's limits for the lane partition

kind = "block"
kit = "ihp-sg13g2"

# planned lane cells: 18,000 at 32 lags, doubled as a ceiling
cells = 36000

[limits]
# 3% per rail, shared equally with the top level
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# tone into the lane to equalized tone out
[[goal]]
figure = "bench_tone_latency_cycles"
max = 8

# frozen outline: 994.56 x 2,014.74 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 2004000
