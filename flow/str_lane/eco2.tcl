# Lane metal-only ECO 2

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
source [file join $::env(FLOW_ROOT) str_lane timing.tcl]
source [file join $::env(FLOW_ROOT) lib eco_spares.tcl]
source [file join $::env(FLOW_ROOT) lib eco_route.tcl]
set_thread_count $design(threads)
set results [flow_env FLOW_RESULTS]
set ::clock_tree_built 1

# load release 1.3's routed lane
read_corner_libraries {slow fast}
read_db [flow_env ECO2_START]
read_constraints
source $platform(rc_file)
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal1-Metal5
foreach {layer adjustment} $routing(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# EVENTS bits 0 to 2 and where they stand
set events {}
set centre {0 0}
foreach bit {0 1 2} {
  set register [rewire_register "u_regs.events\[$bit\]"]
  lappend events $register
  lassign [rewire_centre $register] x y
  set centre [list [expr {[lindex $centre 0] + $x / 3}] [expr {[lindex $centre 1] + $y / 3}]]
}
rewire_note "EVENTS registers about [rewire_um $centre] um"

# Set strobe: the enable of the EPOCH increment, at the gate above EPOCH
set epoch_gate [first_gate_above [[rewire_register "u_regs.epoch\[0\]"] findITerm CLK]]
if {$epoch_gate eq ""} {
  error "rewire: no enable gate above u_regs.epoch"
}
set set_strobe [[$epoch_gate findITerm GATE] getNet]
rewire_note "set strobe [$set_strobe getName], the enable of [$epoch_gate getName]"

# Clear: the EVENTS write strobe, found beside request_data[0] in the next
# state of bit 0 and checked against bit 1, and written data bit 3
set write_strobe ""
foreach bit {0 1} register [lrange $events 0 1] {
  set data [rewire_q "u_regs.request_data\[$bit\]"]
  set strobe [rewire_beside [[$register findITerm D] getNet] $data 3]
  if {$write_strobe ne "" && $strobe ne $write_strobe} {
    error "rewire: bits 0 and 1 of EVENTS are cleared by different strobes"
  }
  set write_strobe $strobe
}
rewire_note "EVENTS write strobe [$write_strobe getName]"
set data_bit [[[rewire_register "u_regs.search_shift\[3\]"] findITerm D] getNet]
if {[rewire_root $data_bit] ne [rewire_q "u_regs.request_data\[3\]"]} {
  error "rewire: [$data_bit getName] is not a copy of request_data\[3\]"
}
rewire_note "written data bit 3 [$data_bit getName]"

# Read select of 0x06: the partner of each EVENTS bit in its read term
set read_select ""
foreach register $events {
  set found ""
  set next_state [[rewire_driver [[$register findITerm D] getNet]] getInst]
  foreach iterm [rewire_loads [[$register findITerm Q] getNet]] {
    if {[$iterm getInst] eq $next_state || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set partner [rewire_partner $iterm]
    if {$partner ne "" && $partner ne "NULL"} {
      set found $partner
    }
  }
  if {$found eq "" || ($read_select ne "" && $found ne $read_select)} {
    error "rewire: no common read select for the EVENTS bits"
  }
  set read_select $found
}
rewire_note "read select of EVENTS [$read_select getName]"

# Bit 3 of the register value: where the read terms of bit 3 meet
set terms [lmap name {epoch seed sync_period search_shift lock_threshold} {rewire_q "u_regs.$name\[3\]"}]
lassign [rewire_merge $terms 4] read_bit flips
if {$flips % 2 != 0} {
  error "rewire: [$read_bit getName] holds bit 3 inverted"
}
set read_point [rewire_centre [[rewire_driver $read_bit] getInst]]
rewire_note "bit 3 of the register value [$read_bit getName], driven at [rewire_um $read_point] um"

# Check the fanout of each tapped net after its new load
foreach net [list $set_strobe $write_strobe $data_bit $read_select] {
  set fanout [expr {[llength [rewire_loads $net]] + 1}]
  rewire_note "tapped net [$net getName]: fanout [llength [rewire_loads $net]] now, $fanout with the change"
  if {$fanout > 8} {
    error "rewire: [$net getName] would drive $fanout loads"
  }
}

# Register cluster nearest the EVENTS registers
set roles {ff mux and or inv}
set cluster [lindex [spare_clusters_near {r[a-z]+[0-9]+} $centre $roles] 0 1]
if {$cluster eq ""} {
  error "rewire: no register cluster with a free flop and gates"
}
set moved [spare_take $cluster ff $centre]
set hold [spare_take $cluster mux $centre]
set clear [spare_take $cluster and $centre]
set join [spare_take $cluster or $centre]
set enable [spare_take $cluster inv $centre]
set moved_q [[$moved findITerm Q] getNet]

# Enable the cluster's clock gate from a spare inverter of a tied input
set gate [rewire_inst spare_${cluster}_gate]
rewire_pin $gate GATE [rewire_output $enable Y eco2_${cluster}_enable]

# Clear on a write of 1 to bit 3, and let a set win over it
rewire_pin $clear A $write_strobe
rewire_pin $clear B $data_bit
rewire_pin $hold S [rewire_output $clear X eco2_moved_clear]
rewire_pin $hold A0 $moved_q
rewire_pin $join B [rewire_output $hold X eco2_moved_held]
rewire_pin $moved D [rewire_output $join X eco2_moved_next]

# Bring the set strobe over, through a spare buffer where it is far
lassign [rewire_nearest_pin $set_strobe [rewire_centre $join]] tap distance
if {$distance > [dbu 200]} {
  set tap_point [rewire_centre [$tap getInst]]
  set buffer_cluster [lindex [spare_clusters_near {l[0-9]+} $tap_point {buf}] 0 1]
  set buffer [spare_take $buffer_cluster buf $tap_point]
  rewire_pin $buffer A $set_strobe
  rewire_pin $join A [rewire_output $buffer X eco2_epoch_step]
} else {
  rewire_pin $join A $set_strobe
}

# Read moved at bit 3 through the logic cluster that lengthens the read
# path least, between bit 3's merge and its next gate
set read_next {0 0}
foreach iterm [rewire_loads $read_bit] {
  lassign [rewire_centre [$iterm getInst]] x y
  set count [llength [rewire_loads $read_bit]]
  set read_next [list [expr {[lindex $read_next 0] + $x / $count}] [expr {[lindex $read_next 1] + $y / $count}]]
}
set read_cluster [lindex [spare_clusters_near {l[0-9]+} $read_point {aoi inv} $read_next] 0 1]
set term [spare_take $read_cluster aoi $read_point]
set invert [spare_take $read_cluster inv $read_point]
set read_loads [rewire_loads $read_bit]
rewire_pin $term A1 $moved_q
rewire_pin $term A2 $read_select
rewire_pin $term B1 $read_bit
rewire_pin $invert A [rewire_output $term Y eco2_read_bit3_n]
set new_read [rewire_output $invert Y eco2_read_bit3]
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $new_read
  rewire_note "[rewire_pin_name $iterm] from [$read_bit getName] to [$new_read getName]"
}
rewire_report [report_file eco2_rewire.rpt]

# Name the RTL register that the spare flop now holds, for the equivalence
# check, after the name that synthesis gave bit 0
set register [string map {\\ {}} [[lindex $events 0] getName]]
regsub {events\[0\]} $register {events[3]} register
set channel [open [report_file eco2_registers.txt] w]
puts $channel [list [$moved getName] $register]
close $channel

# Route the touched nets, metal and vias alone
set touched [dict keys $rewire(nets)]
set rerouted [eco_route_touched $touched eco2 $routing(diode) $routing(antenna_margin) 1]
check_placement
puts "flow: eco2 spares used [llength $rewire(used)], nets touched [llength $touched], rerouted $rerouted"

save_stage final
write_verilog [file join $results final.v]
file copy -force [file join [file dirname [flow_env ECO2_START]] final.cells] [file join $results final.cells]
write_sdc [file join $results final.sdc]

# time the extracted layout at both corners
extract_layout
report_clock_tree eco2
report_timing_summary eco2
