# Lane spare cells

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
source [file join $::env(FLOW_ROOT) str_lane timing.tcl]
source [file join $::env(FLOW_ROOT) lib eco_edit.tcl]
source [file join $::env(FLOW_ROOT) lib spares.tcl]
set_thread_count $design(threads)
set results [flow_env FLOW_RESULTS]
set ::clock_tree_built 1

# load release 1.2's routed lane
read_corner_libraries {slow fast}
read_db [flow_env SPARES_START]
read_constraints
source $platform(rc_file)
set_propagated_clock [all_clocks]

# Logic clusters on a grid of about 150 um over the core, each at the
# centre of the logic in its grid cell; grid cells that the SRAMs fill
# get none
set core [[ord::get_db_block] getCoreArea]
set area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
set logic_sites [spare_fill_gaps [spare_logic_sites $area 150 150 50] $area 175]

# two register clusters beside each of lane_regs and the framer
set register_units {regs u_regs. 2 framer u_framer. 2}

# The spares' own short nets may use Metal1 as well, so that they need not
# move the start routing on Metal2 to reach their pins
set start_def [file join [file dirname [flow_env SPARES_START]] final.def]
spares_round $start_def $logic_sites $register_units Metal1-Metal5 $routing(adjustments) $routing(fill_cells) \
  $routing(diode) $routing(antenna_margin)

save_stage final
write_verilog [file join $results final.v]
file copy -force [file join [file dirname [flow_env SPARES_START]] final.cells] [file join $results final.cells]
write_sdc [file join $results final.sdc]

# time the extracted layout at both corners
extract_layout
report_clock_tree spares
report_timing_summary spares
