# Top functional ECO 1

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top corners.tcl]
source [file join $::env(FLOW_ROOT) lib eco_edit.tcl]
set_thread_count $design(threads)
set results [flow_env FLOW_RESULTS]
set ::clock_tree_built 1

# load release 1.1's routed top after its hold ECO, with the ECO'd lane's views
file copy -force [flow_env ECO_START] [file join $results start.odb]
load_stage_corners start
file delete [file join $results start.odb]
set_propagated_clock [all_clocks]

eco_round [flow_env ECO_EDITS] $route(layers) $route(adjustments) $route(fill_cells) \
  $route(diode) $route(antenna_margin)

save_stage final
write_verilog [file join $results final.v]

# views that the GDS merge reads, the ECO'd lane's among them
set release [file dirname [flow_env ECO_START]]
set channel [open [file join $release final.cells]]
set cells [read $channel]
close $channel
set channel [open [file join $results final.cells] w]
puts -nonewline $channel [string map [list [flow_env ECO_RELEASE_LANE] [flow_env FLOW_LANE]] $cells]
close $channel

# time the extracted layout and keep its parasitics
use_technology_cuts
extract_parasitics -for_timing -ext_model_file [file join $platform(folder) rcx_patterns.rules]
write_spef [file join $results final.spef]
report_timing_summary eco1
report_clock_latency
