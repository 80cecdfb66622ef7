# Top constraints for flat timing

# Crossings inside the lanes
# Timed flat with the lanes' netlists, the paths between clk_smp and clk_core
# inside each lane come into view. Bound each to one clk_core period without
# clock latency, as the lane's own constraints do, so that the FIFO's pointer
# bits and the word they qualify arrive within one period of each other. Hold
# is not checked. The lanes' timing views hold no such path, so these lines
# stay out of the mode constraints that the top is signed off with, and are
# added to the final constraints of each mode.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
