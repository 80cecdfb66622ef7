# Top reset arcs of one corner

# The top's own views get the same correction as the lane's. The top bounds
# each reset from its pin to every register of both levels. Its registers
# take that whole bound, and each lane's pins take the top's share of it, so
# with the lanes' corrected views of the same corner the slack at a lane pin
# is the slack of the whole path into that lane. Each reset arc then becomes
# the worst use of the top's bound over every mode, less that bound.

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib reset_arcs.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]

# read the lanes' views of the same corner
set design(blocks) [string map [list _slow.lib _[flow_env FLOW_CORNER].lib] $design(blocks)]
rewrite_reset_arcs {rst_core_n rst_smp_n}
