# Lane reset arcs of one corner

# The model writer counts a reset pin's check from the early clock latency of
# the register it reaches, in the one mode of its session, while both levels
# bound the resets without clock latency and split that bound at the lane's
# pins. Each reset arc of the written view becomes the lane's worst use of its
# own bound over every mode, so that the top's share at the pin adds up as
# flat timing reads it. The step also writes a view of each mode, whose reset
# arcs are that mode's use alone, for the top's reset step of the same mode.

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib reset_arcs.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
rewrite_reset_arcs {rst_core_n rst_smp_n}
