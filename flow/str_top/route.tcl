# Top routing

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top corners.tcl]
source [file join $::env(FLOW_ROOT) str_top trunk.tcl]
source [file join $::env(FLOW_ROOT) str_top tree.tcl]
set_thread_count $design(threads)
set ::clock_tree_built 1
load_stage_corners 4_clock
set block [ord::get_db_block]

# signals from Metal1 to TopMetal1, with the trunk and H on the upper layers
set_routing_layers -signal $route(signal_layers)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set plan [read_trunk_plan [report_file clock_plan.rst]]
set trunk_nets [hold_trunk_layers $plan [list $pins(clock_west) $pins(clock_south)]]
puts "route: [llength $trunk_nets] trunk and H nets on $trunk(layers)"

# route the trunk and H at twice the spacing below TopMetal1. Their runs
# along the channels are long, and the plan's estimate leaves out their
# coupling. The width stays, because the kit's extraction rules know one
# width a layer, and sign-off found no parasitics on wider trunk wires.
create_ndr -name clock_trunk -spacing $route(trunk_spacing)
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# bound their length, so that the routers take them first and never send
# them round the crowded band where the lanes' pins leave
foreach name $trunk_nets {
  hook_net_length $name [net_length_bound [$block findNet $name] $route(trunk_detour)]
}

# guard the lanes' pins with diodes. The lane's abstract has no antenna
# values, so a long top wire into a lane input, or from a lane output into a
# top gate, would pass the checks here and break the rule in the GDS.
set diode_master [[ord::get_db] findMaster $route(diode)]
set diodes 0
foreach lane [insts_of_master [lindex $floorplan(lanes) 0]] {
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set guarded {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ([$iterm isOutputSignal] || $load eq $iterm)} {
        lappend guarded $load
      }
    }
    foreach pin $guarded {
      lassign [pin_centre_microns $pin] x y
      # put a lane pin's diode on the nearest row outside the lane
      if {[[$pin getInst] getMaster] eq [$lane getMaster]} {
        set y [expr {$y > [microns [$lane_box yMax]] - 1.0 ? [microns [$lane_box yMax]] + $floorplan(block_halo) + 2.0
          : [microns [$lane_box yMin]] - $floorplan(block_halo) - 2.0}]
      }
      set diode [odb::dbInst_create $block $diode_master "lane_diode_$diodes"]
      $diode setLocation [dbu $x] [dbu $y]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
global_connect
detailed_placement -max_displacement $place(max_displacement)
check_placement
puts "route: $diodes diodes at the lanes' pins and at the top gates that the lanes drive"

# route globally; overflow stops the stage here
global_route -verbose -congestion_report_file [report_file 5_global_route.congestion.rpt] \
  -guide_file [file join [flow_env FLOW_RESULTS] route.guide]
estimate_parasitics -global_routing
report_timing_summary 5_global_route

# repair what the global routes show, and route the changes again. Late
# nets across the die get spare tracks and wider wire where that pays.
hook_late_nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $tree(hold_margin)
detailed_placement -max_displacement $place(max_displacement)
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary 5_global_repaired

# diodes where the top's own global routes break the antenna ratios
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_antennas -report_file [report_file 5_global_route.antenna.rpt]

# route in detail
detailed_route -output_drc [report_file 5_route.drc.rpt] -verbose 1

# repair on the extracted wires; each round is routed and extracted again
set rc_rules [file join $platform(folder) rcx_patterns.rules]
use_technology_cuts
hook_repair_routed $route(routed_setup_margin) $tree(hold_margin) $rc_rules
report_timing_summary 5_route

# fill the rows with filler cells, no decap among them
filler_placement $route(fill_cells)
global_connect
check_placement
check_antennas -report_file [report_file 5_route.antenna.rpt]

# save before extraction, which drops the router's patches
save_stage 5_route

# time the extracted layout at both corners
hook_extract $rc_rules
report_timing_summary 5_route_extracted
