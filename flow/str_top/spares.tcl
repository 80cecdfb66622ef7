# Top spare cells

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top corners.tcl]
source [file join $::env(FLOW_ROOT) lib eco_edit.tcl]
source [file join $::env(FLOW_ROOT) lib spares.tcl]
set_thread_count $design(threads)
set results [flow_env FLOW_RESULTS]
set ::clock_tree_built 1

# load release 1.2's routed top with the lane views of release 1.3
file copy -force [flow_env SPARES_START] [file join $results start.odb]
load_stage_corners start
file delete [file join $results start.odb]
set_propagated_clock [all_clocks]

# Logic clusters over the logic band north of the lanes: one at the centre
# of the logic in each 400 um slice, then one at a time where logic is
# farthest from a cluster. Each logic cluster adds four tie nets, so their
# count is held to what the stage's share of rerouted nets leaves. The
# clock trees at the south edge get none.
set core [[ord::get_db_block] getCoreArea]
set lane_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "str_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set area [lmap value [list [$core xMin] $lane_top [$core xMax] [$core yMax]] {microns $value}]
set logic_sites [spare_fill_gaps [spare_logic_sites $area 400 522 20] $area 100 28]

# two register clusters beside pkt_decoder
set register_units {decoder u_pkt_decoder. 2}

# The spares' own short nets may use Metal1 as well, so that they need not
# move the start routing on Metal2 to reach their pins
set start_def [file join [file dirname [flow_env SPARES_START]] final.def]
spares_round $start_def $logic_sites $register_units Metal1-TopMetal1 $route(adjustments) $route(fill_cells) \
  $route(diode) $route(antenna_margin)

save_stage final
write_verilog [file join $results final.v]

# views that the GDS merge reads, the lane of release 1.3 among them
set release [file dirname [flow_env SPARES_START]]
set channel [open [file join $release final.cells]]
set cells [read $channel]
close $channel
set channel [open [file join $results final.cells] w]
puts -nonewline $channel [string map [list [flow_env SPARES_RELEASE_LANE] [flow_env FLOW_LANE]] $cells]
close $channel

# time the extracted layout and keep its parasitics
use_technology_cuts
extract_parasitics -for_timing -ext_model_file [file join $platform(folder) rcx_patterns.rules]
write_spef [file join $results final.spef]
report_timing_summary spares
report_clock_latency
