# Lane functional ECO 1

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
source [file join $::env(FLOW_ROOT) str_lane timing.tcl]
source [file join $::env(FLOW_ROOT) lib eco_edit.tcl]
set_thread_count $design(threads)
set results [flow_env FLOW_RESULTS]
set ::clock_tree_built 1

# load release 1.1's routed lane
read_corner_libraries {slow fast}
read_db [flow_env ECO_START]
read_constraints
source $platform(rc_file)
set_propagated_clock [all_clocks]

eco_round [flow_env ECO_EDITS] $route(layers) $routing(adjustments) $routing(fill_cells) \
  $routing(diode) $routing(antenna_margin)

save_stage final
write_verilog [file join $results final.v]
file copy -force [file join [file dirname [flow_env ECO_START]] final.cells] [file join $results final.cells]
write_sdc [file join $results final.sdc]

# time the extracted layout at both corners
extract_layout
report_clock_tree eco1
report_timing_summary eco1
