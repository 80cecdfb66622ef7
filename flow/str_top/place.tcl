# Top placement and scan stitching

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
set_thread_count $design(threads)
load_stage 2_pdn
set_routing_layers -signal $route(layers)

# spread the cells; scan_en waits for its own tree
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $place(density)
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

# stitch the top's own chains after the lanes' by location
set chains [scan_stitch $scan(chains) $scan(max_length) $scan(first_stage) $scan(band) $scan(first_chain)]
set channel [open [report_file scan_chains.rpt] w]
puts $channel [join $chains \n]
close $channel

# buffer every port that switches, as sign-off asks. scan_en and test_mode
# stand under case analysis here, so they get none, and scan_en gets its own
# tree below.
buffer_ports

# give scan_en a tree by location, repair the other nets, then legalize
buffer_scan_enable scan_en $scan(enable_fanout) $scan(band)
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $place(max_displacement)

# size and buffer the long wires across the die that the repair left weak
if {$place(repair_setup)} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement -max_displacement $place(max_displacement)
}
check_placement -verbose
report_scan_enable scan_en
report_design_area

estimate_parasitics -placement
report_timing_summary 3_place
save_stage 3_place
write_def [file join [flow_env FLOW_RESULTS] placed.def]
write_verilog [file join [flow_env FLOW_RESULTS] placed.v]
