# Top clock trees

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top corners.tcl]
source [file join $::env(FLOW_ROOT) str_top trunk.tcl]
source [file join $::env(FLOW_ROOT) str_top tree.tcl]
set_thread_count $design(threads)
load_stage_corners 3_place
set_routing_layers -signal $route(layers)
set block [ord::get_db_block]

# check the clk_core trunk against the floorplan's plan
set plan [read_trunk_plan [report_file clock_plan.rst]]
check_trunk $plan

# build clk_smp as an H in the channel under the lanes
set lanes [insts_of_master [lindex $floorplan(lanes) 0]]
set lane_y [microns [lindex [[lindex $lanes 0] getLocation] 1]]
set smp_row [expr {([lindex $floorplan(core_margin) 0] + $lane_y) / 2}]
build_sample_h $pins(clock_south) $tree(smp_lane_pin) $smp_row
hold_trunk_layers $plan [list $pins(clock_west) $pins(clock_south)]

# split the top's own branch into taps, and find the roots below the reorder gates
set top_branch [lindex [lsort -dictionary [lsearch -all -inline [dict keys [dict get $plan buffers]] top_logic_*]] end]
set roots [build_top_taps [[[$block findInst $top_branch] findITerm X] getNet] $lanes east_units]
foreach gate [insts_of_master $platform(clock_gate)] {
  if {[string match $trunk(gate) [plain_name $gate]] && [regexp {reorder(\d+)} [plain_name $gate] match index]} {
    lappend roots reorder$index [[$gate findITerm GCLK] getNet]
  }
}

# drop the placement regions, whose edges the tree builder treats as walls
# for its own buffers. The cells stay where placement put them.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# build plain balanced trees: the branches are balanced against the lanes
# below, so no tree may wait for another or spend skew on paths
# A gate that synthesis made of an enable cannot drive its registers' clock
# pins within the slew limit alone: give each a buffer beside it before the
# trees are built, so that the tree builder counts the buffer's delay with
# the gate's when it balances the gate's clock pin against the registers.
set enable_gates [enable_gate_buffers $tree(gate_buffer) $trunk(gate)]
puts "tree: $enable_gates enable gates each drive their registers through a $tree(gate_buffer)"
hook_clock_trees [lmap {name net} $roots {$net getName}] $tree(buffers) $tree(sink_cluster) $tree(max_skew)

# legalize the tree before it is measured
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement

# balance each branch to the lanes' registers, whose tree delay comes from
# the lane's view; arrivals as in the plan, at the slow corner without OCV
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set lane_pins [lmap lane $lanes {sta::db_to_sta_pin [$lane findITerm $trunk(lane_pin)]}]
set lane_arrival [expr {[tcl::mathop::+ {*}[lmap pin $lane_pins {get_property $pin arrival_max_rise}]] / [llength $lanes]}]
set lane_slew [expr {[tcl::mathop::+ {*}[lmap pin $lane_pins {get_property $pin slew_max_rise}]] / [llength $lanes]}]
lassign [block_tree_latency [lindex $design(blocks) 1] $trunk(lane_pin) $lane_slew] lane_min lane_max
set target [expr {$lane_arrival + ($lane_min + $lane_max) / 2}]
puts [format "tree: lane registers at %.3f ns, %.3f to %.3f ns inside the lane" $target $lane_min $lane_max]
set balance {}
foreach {name net} $roots {
  lappend balance [balance_branch $name $net $target]
}
puts "tree: [hold_clock_cells [[$block findBTerm $pins(clock_west)] getNet]] clock cells kept from repairs"

# time the built tree with the port budgets at its mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $tree(hold_margin)
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose

# report arrivals against the plan and the branches against the lanes
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set channel [open [report_file 4_clock.clocks.rpt] w]
puts $channel [format "%-24s %9s %9s %8s" gate/pin "plan (ns)" "built" deviation]
dict for {gate item} [dict get $plan gates] {
  set planned [lindex $item 1]
  set built [pin_arrival [plan_gate_pin $gate]]
  puts $channel [format "%-24s %9.3f %9.3f %7.1f%%" $gate $planned $built [expr {100 * ($built - $planned) / $planned}]]
}
puts $channel ""
puts $channel [format "lane registers %.3f ns (view %.3f to %.3f ns inside)" $target $lane_min $lane_max]
puts $channel [format "%-10s %9s %7s %7s %7s %7s" branch registers "delay" "first" "mean" "last"]
foreach item $balance {
  lassign $item name count start balanced cells
  set arrivals [lsort -real [lmap iterm [tree_registers [dict get $roots $name]] {pin_arrival $iterm}]]
  puts $channel [format "%-10s %9d %7d %7.3f %7.3f %7.3f" $name $count $cells [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals end]]
}
foreach lane $lanes {
  set iterm [$lane findITerm $tree(smp_lane_pin)]
  puts $channel [format "%s/%s %.3f ns" [$lane getName] $tree(smp_lane_pin) [pin_arrival $iterm]]
}
close $channel
puts [exec cat [report_file 4_clock.clocks.rpt]]
report_clock_latency
report_clock_skew

report_timing_summary 4_clock
report_design_area
save_stage 4_clock
write_verilog [file join [flow_env FLOW_RESULTS] 4_clock.v]
estimate_parasitics -placement -spef_file [file join [flow_env FLOW_RESULTS] 4_clock.spef]
