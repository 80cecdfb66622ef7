# Final constraints of one mode on a routed level, with the port budgets of
# the built tree, for chip integration

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) [flow_env FLOW_BLOCK] setup.tcl]
read_libraries slow
read_db [file join [flow_env FLOW_RESULTS] final.odb]
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set sources [file tail [flow_env FLOW_SDC]]

# add the bounds that only flat timing sees
if {[info exists ::env(FLOW_FLAT_SDC)] && $::env(FLOW_FLAT_SDC) ne ""} {
  read_sdc $::env(FLOW_FLAT_SDC)
  lappend sources [file tail $::env(FLOW_FLAT_SDC)]
}

set_propagated_clock [all_clocks]
write_sdc [flow_env FINAL_SDC]
puts "flow: wrote [file tail [flow_env FINAL_SDC]] from [join $sources { and }]"
