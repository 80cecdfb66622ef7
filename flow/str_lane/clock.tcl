# Lane clock tree

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
source [file join $::env(FLOW_ROOT) str_lane timing.tcl]
set_thread_count $design(threads)
load_corners 3_place
set_routing_layers -signal $route(layers)
set_dont_use $timing(dont_use)

# Drive both gates from one buffer beside the clock pin, so that the pin meets
# no gate directly and both gates take the same edge.
set block [ord::get_db_block]
set pin_box [[$block findBTerm $clocks(gated)] getBBox]
set gate_y [lindex [[find_inst $platform(clock_gate) $clocks(entry_gate)] getLocation] 1]
insert_buffer -net $clocks(gated) -buffer_cell $tree(entry_buffer) \
  -location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns $gate_y]] \
  -buffer_name clock_entry_buf -net_name clock_entry

# A gate that synthesis made of an enable cannot drive its registers' clock
# pins within the slew limit alone: give each a buffer beside it before the
# trees are built, so that the tree builder counts the buffer's delay with
# the gate's when it balances the gate's clock pin against the registers.
set enable_gates [enable_gate_buffers $tree(gate_buffer)]
puts "clock: $enable_gates enable gates each drive their registers through a $tree(gate_buffer)"

# Build the trees below the two gates and on clk_smp. The nets from the pin to
# the gates are left out, so that both gates stay at the arrival that the
# top's trunk plan gives the lane's pin.
set gates {}
set tree_nets [list $clocks(sample)]
foreach pattern [list $clocks(entry_gate) $clocks(corr_gate)] {
  set gate [find_inst $platform(clock_gate) $pattern]
  lappend gates $gate
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree(buffers) -root_buf $tree(root_buffer) \
  -sink_clustering_size $tree(cluster_size) -sink_clustering_max_diameter $tree(cluster_diameter) \
  -distance_between_buffers $tree(buffer_distance) -max_skew $tree(max_skew)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_clock_trees

# Trees below separate gates are built apart, so delay the earlier one at its
# root, one buffer at a time, until the two means meet.
for {set added 0} {$added < $tree(balance_buffers)} {incr added} {
  set means [lmap gate $gates {lindex [gate_tree_latency $gate] 1}]
  set gap [expr {[lindex $means 0] - [lindex $means 1]}]
  puts [format "clock: tree means %.3f and %.3f ns" {*}$means]
  if {abs($gap) <= $tree(balance_tolerance)} {
    break
  }
  set early [lindex $gates [expr {$gap > 0}]]
  lassign [$early getLocation] x y
  insert_buffer -net [[$early findITerm GCLK] getNet] -buffer_cell $tree(delay_buffer) \
    -location [list [microns $x] [microns $y]] -buffer_name clock_balance_buf_$added -net_name clock_balance_$added
  estimate_parasitics -placement
}
report_clock_tree 4_clock_built

# read the port budgets again, now against the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary 4_clock_built

# repair setup first, then hold with a margin for the SRAMs' data pins
repair_timing -setup -setup_margin $tree(setup_margin)
repair_timing -hold -hold_margin $tree(hold_margin)
detailed_placement -max_displacement $place(max_displacement)
check_placement

estimate_parasitics -placement
report_clock_tree 4_clock
report_timing_summary 4_clock
report_design_area
save_stage 4_clock

# Add the delay from the clock pin to each gate to the clock sites, timed at
# the slow corner without OCV as the top's trunk plan is, so that the plan
# counts the buffer at the pin
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set pin_arrival [get_property [get_ports $clocks(gated)] arrival_max_rise]
set sites_file [report_file clock_sites.rpt]
set channel [open $sites_file]
set site_lines [split [string trim [read $channel]] \n]
close $channel
set channel [open $sites_file w]
foreach line $site_lines {
  if {[lindex $line 0] eq "gate"} {
    set delay [expr {[get_property [get_pins [lindex $line 1]/CLK] arrival_max_rise] - $pin_arrival}]
    set line [format "gate %s %s %s %.3f" {*}[lrange $line 1 3] $delay]
    puts [format "clock: %s %.3f ns from the %s pin" [lindex $line 1] $delay $clocks(gated)]
  }
  puts $channel $line
}
close $channel
