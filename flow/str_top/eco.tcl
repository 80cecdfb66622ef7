# Top hold ECO

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top corners.tcl]
source [file join [file dirname $::env(FLOW_ROOT)] tools layout_hooks.tcl]
source [file join [file dirname $::env(FLOW_ROOT)] tools eco_hooks.tcl]
set_thread_count $design(threads)
set ::clock_tree_built 1
load_stage_corners 5_route
set block [ord::get_db_block]

# keep the reference register that the constraints chose for each clock
foreach {clock budget ports} $eco(hold_outputs) {
  set outside($clock) [at_mean_arrival $clock]
}
set rc_rules [file join $platform(folder) rcx_patterns.rules]
use_technology_cuts
hook_extract $rc_rules
report_timing_summary eco_before

# Time the routed top flat at the corner where hold is tight, with every lane
# as sign-off extracts it. The output budgets count from the mean clock
# arrival over the registers that a session sees, and flat timing sees the
# lanes' registers too, so some outputs read less hold there than by the
# lanes' views. Each step is a session of its own with that corner alone.
proc flat_hold {stage} {
  global eco
  set folder [file join [flow_env FLOW_RESULTS] eco]
  file mkdir $folder
  set list [file join $folder ${stage}_hold.txt]
  file delete $list
  set log [file join $folder ${stage}_flat.log]
  set ::env(FLOW_CORNER) $eco(corner)
  set ::env(ECO_STAGE) $stage
  set ::env(ECO_FOLDER) $folder
  exec [info nameofexecutable] -exit [file join [flow_env FLOW_ROOT] str_top eco_extract.tcl] > [file join $folder ${stage}_extract.log] 2>@1
  set flat [list FLAT_MODE func FLAT_CORNER $eco(corner) FLAT_TOP str_top FLAT_BLOCK str_lane \
    FLAT_SDC_DIR [file dirname [flow_env FLOW_SDC]] FLAT_THREADS 4 FLAT_REPORT [file join $folder ${stage}_flat.rpt] \
    FLAT_TOP_NETLIST [file join $folder $stage.v] FLAT_TOP_SPEF [file join $folder ${stage}_$eco(corner).spef] \
    FLAT_BLOCK_NETLIST [flow_env ECO_LANE_NETLIST] FLAT_BLOCK_SPEF [flow_env ECO_LANE_SPEF] \
    FLAT_HOLD_LIST $list FLAT_HOLD_MARGIN $eco(hold_margin)]
  foreach {name value} $flat {
    set ::env($name) $value
  }
  catch {exec [info nameofexecutable] -exit [file join [file dirname [flow_env FLOW_ROOT]] scripts flat_timing.tcl] > $log 2>@1}
  set channel [open $log]
  set verdict [regexp -all -inline -line {^flat timing: (?:PASS|FAIL).*$} [read $channel]]
  close $channel
  if {$verdict eq "" || ![file exists $list]} {
    error "eco: flat timing of $stage gave no verdict, see $log"
  }
  puts "eco: $stage flat, [lindex $verdict end]"
  set misses {}
  set channel [open $list]
  while {[gets $channel line] >= 0} {
    lappend misses {*}$line
  }
  close $channel
  return $misses
}

# Hold slack of one port in this session
proc port_hold {port} {
  set paths [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1]
  if {$paths eq ""} {
    error "eco: no hold path to $port"
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}

# The lanes' timing models hide their registers, so the top alone counts its
# port budgets from the mean clock arrival of its own registers, and its
# reference register shares more of the tree with the launching register.
# Flat, both move. Tighten the minimum budget of each port that misses the
# margin flat by what the top alone reads more, so that hold repair here sees
# the flat budget.
set misses [flat_hold 5_route]
set tightened 0
foreach {clock budget ports} $eco(hold_outputs) {
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    if {![dict exists $misses $name]} {
      continue
    }
    set gap [expr {[port_hold $name] - [dict get $misses $name]}]
    if {$gap > 0.0} {
      set_output_delay {*}$outside($clock) -min [expr {$budget - $gap}] $port
      incr tightened
    }
    dict unset misses $name
  }
}
if {[dict size $misses] > 0} {
  error "eco: no budget setting for the ports [dict keys $misses]"
}
puts "eco: $tightened output budgets tightened to the flat reading"
report_timing_summary eco_budgets

# repair hold on the extracted wires, with the rows free of fillers
set cells_before [llength [$block getInsts]]
remove_fillers
hook_repair_routed_late $route(routed_setup_margin) $eco(hold_margin) $rc_rules $eco(late_capacitance)
filler_placement $route(fill_cells)
global_connect
check_placement
check_antennas -report_file [report_file final.antenna.rpt]
report_timing_summary eco_repaired
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more, fillers included"

# save before extraction, which drops the router's patches
save_stage final
write_verilog [file join [flow_env FLOW_RESULTS] final.v]

# views that the GDS merge reads
set channel [open [file join [flow_env FLOW_RESULTS] final.cells] w]
puts $channel "map [file join $platform(folder) sg13g2.map]"
puts $channel "lef $platform(tech_lef)"
puts $channel "lef $platform(cell_lef)"
puts $channel "gds [file join $platform(kit) sg13g2_stdcell gds sg13g2_stdcell.gds]"
foreach macro $design(srams) {
  puts $channel "lef [file join $platform(sram_lef) $macro.lef]"
  puts $channel "gds [file join $platform(kit) sg13g2_sram gds $macro.gds]"
}
foreach {lef lib} $design(blocks) {
  puts $channel "lef $lef"
  puts $channel "gds [file join [file dirname $lef] final.gds]"
}
close $channel

# time the extracted layout on the specification's budgets, and keep its
# parasitics
foreach {clock budget ports} $eco(hold_outputs) {
  set_output_delay {*}$outside($clock) -min $budget [get_ports $ports]
}
hook_extract $rc_rules
write_spef [file join [flow_env FLOW_RESULTS] final.spef]
report_timing_summary final
report_clock_latency
report_design_area

# time the result flat again
set misses [flat_hold final]
puts "eco: [expr {[llength $misses] / 2}] output ports under the hold margin flat after the ECO"
