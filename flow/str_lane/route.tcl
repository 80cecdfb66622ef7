# Lane routing

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
source [file join $::env(FLOW_ROOT) str_lane timing.tcl]
set_thread_count $design(threads)
set ::clock_tree_built 1
load_corners 4_clock
set_propagated_clock [all_clocks]
set_dont_use $timing(dont_use)

# signals on Metal2 to Metal5, with Metal1 left to the cells' pins and rails
set_routing_layers -signal $route(layers)
foreach {layer adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route globally; any overflow stops the stage here
global_route -verbose -congestion_report_file [report_file 5_global_route.congestion.rpt] \
  -guide_file [file join [flow_env FLOW_RESULTS] route.guide]
estimate_parasitics -global_routing
report_timing_summary 5_global_route

# repair what the global routes show, and route the changes again
if {$routing(repair_global)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $routing(setup_margin)
  repair_timing -hold -hold_margin $tree(hold_margin)
  detailed_placement -max_displacement $place(max_displacement)
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_timing_summary 5_global_repaired
}

# diodes where the global routes break the antenna ratios
repair_antennas $routing(diode) -ratio_margin $routing(antenna_margin)
check_antennas -report_file [report_file 5_global_route.antenna.rpt]

# route in detail
detailed_route -output_drc [report_file 5_route.drc.rpt] -verbose 1

# Repair on the extracted wires, routing and extracting each round again.
# Only these wires show the short hold paths into the SRAMs' data pins at the
# fast corner, which the repair on global routes leaves within a few ps.
source [file join [file dirname $::env(FLOW_ROOT)] tools layout_hooks.tcl]
use_technology_cuts
hook_repair_routed $routing(routed_setup_margin) $routing(routed_hold_margin) \
  [file join $platform(folder) rcx_patterns.rules]
report_timing_summary 5_route

# count the cells before the rows are filled
lassign [cell_areas] cell_area sram_area cell_count
set core [[ord::get_db_block] getCoreArea]
puts [format "flow: final %d cells, %.0f um2 with %.0f um2 of SRAMs, %.1f%% of the core" $cell_count \
  [expr {$cell_area + $sram_area}] $sram_area \
  [expr {100 * ($cell_area + $sram_area) / ([microns [$core dx]] * [microns [$core dy]])}]]

# fill the rows, with no decap cell among the fillers
filler_placement $routing(fill_cells)
global_connect
check_placement

# save the routed lane before extraction, which drops the router's patches
save_stage final
write_verilog [file join [flow_env FLOW_RESULTS] final.v]

# list the views that the GDS merge reads
set channel [open [file join [flow_env FLOW_RESULTS] final.cells] w]
puts $channel "map [file join $platform(folder) sg13g2.map]"
puts $channel "lef $platform(tech_lef)"
puts $channel "lef $platform(cell_lef)"
puts $channel "gds [file join $platform(kit) sg13g2_stdcell gds sg13g2_stdcell.gds]"
foreach macro $design(srams) {
  puts $channel "lef [file join $platform(sram_lef) $macro.lef]"
  puts $channel "gds [file join $platform(kit) sg13g2_sram gds $macro.gds]"
}
close $channel

# final constraints of the functional mode, with the budgets from the built tree
read_sdc [flow_env FLOW_SDC]
write_sdc [file join [flow_env FLOW_RESULTS] final.sdc]
read_constraints

# time the extracted layout at both corners
extract_layout
report_clock_tree final
report_timing_summary final
check_antennas -report_file [report_file final.antenna.rpt]
