# Top metal-only ECO 2

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top corners.tcl]
source [file join $::env(FLOW_ROOT) lib eco_spares.tcl]
source [file join $::env(FLOW_ROOT) lib eco_route.tcl]
set_thread_count $design(threads)
set results [flow_env FLOW_RESULTS]
set ::clock_tree_built 1

# load release 1.3's routed top with the lane views of release 1.4
file copy -force [flow_env ECO2_START] [file join $results start.odb]
load_stage_corners start
file delete [file join $results start.odb]
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal1-TopMetal1
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ID bits 0 and 1 of the response word, and the last gate ahead of each
set bit0 [rewire_register "u_pkt_decoder.response_word0\[0\]"]
set bit1 [rewire_register "u_pkt_decoder.response_word0\[1\]"]
set next0 [[$bit0 findITerm D] getNet]
set next1 [[$bit1 findITerm D] getNet]
set last0 [[rewire_driver $next0] getInst]
set last1 [[rewire_driver $next1] getInst]
rewire_note "ID bit 0 enters [$bit0 getName] from [$last0 getName] ([[$last0 getMaster] getName])"
rewire_note "ID bit 1 enters [$bit1 getName] from [$last1 getName] ([[$last1 getMaster] getName])"

# The ID term of bit 0: the input of its last gate that an ID read raises,
# which neither holds the register nor reaches bit 1
set id_pin ""
set hold0 [[$bit0 findITerm Q] getNet]
set cone1 [rewire_backward $next1 8]
foreach iterm [$last0 getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set cone [rewire_backward [$iterm getNet] 8]
  set holds 0
  foreach inst $cone {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq $hold0} {
        set holds 1
      }
    }
  }
  set shared 0
  foreach inst $cone {
    if {$inst in $cone1} {
      incr shared
    }
  }
  if {!$holds && $shared == 0} {
    if {$id_pin ne ""} {
      error "rewire: two inputs of [$last0 getName] could carry the ID"
    }
    set id_pin $iterm
  }
}
if {$id_pin eq "" || ![string match sg13g2_or2_* [[$last0 getMaster] getName]]} {
  error "rewire: no ID term at an OR gate ahead of [$bit0 getName]"
}
set id_strobe [$id_pin getNet]
set decode {}
foreach inst [rewire_backward $id_strobe 8] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [string match {u_pkt_decoder.request_address*} [string map {\\ {}} [$net getName]]]} {
      lappend decode [$net getName]
    }
  }
}
set decode [lsort -unique $decode]
rewire_note "ID read strobe [$id_strobe getName] at [rewire_pin_name $id_pin], decoded from [llength $decode] address bits"
if {[llength $decode] != 8} {
  error "rewire: [$id_strobe getName] does not decode all eight address bits"
}

# Raise bit 1 on an ID read through a spare NOR and inverter nearest its
# last gate
set point1 [rewire_centre $last1]
set cluster [lindex [spare_clusters_near {l[0-9]+} $point1 {nor inv}] 0 1]
if {$cluster eq ""} {
  error "rewire: no logic cluster with a free NOR and inverter"
}
set either [spare_take $cluster nor $point1]
set invert [spare_take $cluster inv $point1]
set low [[$either findITerm A] getNet]
rewire_pin $either A $next1
rewire_pin $either B $id_strobe
rewire_pin $invert A [rewire_output $either Y eco2_id_bit1_n]
rewire_pin $bit1 D [rewire_output $invert Y eco2_id_bit1]

# Drop the ID term of bit 0 onto the tie-low net that the NOR left
rewire_pin $last0 [[$id_pin getMTerm] getName] $low
foreach net [list $id_strobe $low] {
  set fanout [llength [rewire_loads $net]]
  rewire_note "net [$net getName]: fanout $fanout"
  if {$fanout > 8} {
    error "rewire: [$net getName] drives $fanout loads"
  }
}
rewire_report [report_file eco2_rewire.rpt]

# Route the touched nets, metal and vias alone
set touched [dict keys $rewire(nets)]
set rerouted [eco_route_touched $touched eco2 $route(diode) $route(antenna_margin) 1]
check_placement
puts "flow: eco2 spares used [llength $rewire(used)], nets touched [llength $touched], rerouted $rerouted"

save_stage final
write_verilog [file join $results final.v]

# views that the GDS merge reads, the lane of release 1.4 among them
set release [file dirname [flow_env ECO2_START]]
set channel [open [file join $release final.cells]]
set cells [read $channel]
close $channel
set channel [open [file join $results final.cells] w]
puts -nonewline $channel [string map [list [flow_env ECO2_RELEASE_LANE] [flow_env FLOW_LANE]] $cells]
close $channel

# time the extracted layout and keep its parasitics
use_technology_cuts
extract_parasitics -for_timing -ext_model_file [file join $platform(folder) rcx_patterns.rules]
write_spef [file join $results final.spef]
report_timing_summary eco2
report_clock_latency
