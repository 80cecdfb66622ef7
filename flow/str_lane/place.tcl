# Lane placement and scan stitching

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
set_thread_count $design(threads)
load_stage 2_pdn
set_routing_layers -signal $route(layers)

# Spread the cells by timing and by routes, since the equalizer's products
# otherwise crowd the layers under the north pins. scan_en waits for its own
# tree.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -routability_driven -density $place(density)
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

# stitch the chains by location now that the registers have places
set chains [scan_stitch $scan(chains) $scan(max_length) $scan(first_stage) $scan(band)]
set channel [open [report_file scan_chains.rpt] w]
puts $channel [join $chains \n]
close $channel

# give scan_en a tree by location, repair the other nets, then legalize
buffer_scan_enable scan_en $scan(enable_fanout) $scan(band)

# Put a buffer at every port that switches. buffer_ports leaves out the ports
# under case analysis, so those that still meet logic get one by hand.
buffer_ports
set block [ord::get_db_block]
foreach name $place(case_ports) {
  set direct 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    incr direct [expr {![is_buffer [$iterm getInst]]}]
  }
  if {$direct > 0} {
    insert_buffer -net $name -buffer_cell $platform(buffer) -buffer_name ${name}_port_buf -net_name ${name}_port
  }
}
# keep the reset ports' buffers: repair against the reset budget would
# otherwise rebuffer the port nets and later take the buffer out
foreach name {rst_core_n rst_smp_n} {
  set_dont_touch [get_nets $name]
}
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $place(max_displacement)

# size and buffer the paths that placement left short
if {$place(repair_setup)} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement -max_displacement $place(max_displacement)
}
check_placement
report_scan_enable scan_en
report_design_area

estimate_parasitics -placement
report_timing_summary 3_place
save_stage 3_place
write_def [file join [flow_env FLOW_RESULTS] placed.def]
write_verilog [file join [flow_env FLOW_RESULTS] placed.v]
