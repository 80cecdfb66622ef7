# Top reset arcs of one corner

# The top's own views get the same correction as the lane's. The top bounds
# each reset from its pin to every register of both levels. Its registers
# take that whole bound, and each lane's pins take the top's share of it, so
# with the lanes' corrected views of the same corner the slack at a lane pin
# is the slack of the whole path into that lane. Each reset arc then becomes
# the worst use of the top's bound over every mode, less that bound.
#
# The lane's own view carries its worst use over both modes, which would add
# the lane's shift-mode use to the top's functional-mode wire, a path that no
# mode has. So each mode is timed in a session of its own (FLOW_RESET_MODE)
# with the lane's view of that mode, and a last session (FLOW_RESET_MERGE)
# writes the worst over the modes.

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib reset_arcs.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]

set corner [flow_env FLOW_CORNER]
if {[info exists ::env(FLOW_RESET_MODE)] && $::env(FLOW_RESET_MODE) ne ""} {
  # read the lanes' view of the same corner and mode
  set mode $::env(FLOW_RESET_MODE)
  set lane_view [file join [flow_env FLOW_LANE] views str_lane_$corner.$mode.lib]
  if {![file exists $lane_view]} {
    stop "no $mode mode view of the lane in $lane_view"
  }
  set design(blocks) [list [lindex $design(blocks) 0] $lane_view]
} elseif {![info exists ::env(FLOW_RESET_MERGE)] || $::env(FLOW_RESET_MERGE) eq ""} {
  stop "set FLOW_RESET_MODE to time one mode or FLOW_RESET_MERGE to write the view"
}
rewrite_reset_arcs {rst_core_n rst_smp_n}
