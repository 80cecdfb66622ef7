# Clock report of both levels

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top tree.tcl]

# targets at the slow corner
set limits {
  clk_core {insertion 5.1 skew 0.6}
  clk_smp  {insertion 4.6 skew 0.5}
}
set gate_deviation_pct 10.0
set trunk_spread_ns    0.25

# the lane's SRAMs, from the lane's own settings
set lane_srams [apply {{file} {
  source $file
  return $design(srams)
}} [file join $::env(FLOW_ROOT) str_lane setup.tcl]]

set mode [flow_env REPORT_MODE]
set lanes [flow_env REPORT_LANES]
set output [flow_env REPORT_OUTPUT]
set estimate [expr {[info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) ne ""}]
set failures 0
set lines {}

proc say {text} {
  global lines
  puts "clock report: $text"
  lappend lines $text
}

proc judge {ok text} {
  global failures
  if {$ok} {
    say "pass  $text"
  } else {
    say "FAIL  $text"
    incr failures
  }
}

# read both levels flat: the top netlist with each lane's netlist below it
say "mode $mode, slow corner, [expr {$estimate ? "wires estimated: $::env(REPORT_ESTIMATE)" : "extracted wires"}]"
read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach macro [concat $design(srams) $lane_srams] {
  read_lef [file join $platform(sram_lef) $macro.lef]
}
lassign $platform(corner,slow) cell_lib sram_suffix
read_liberty [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
foreach macro [concat $design(srams) $lane_srams] {
  read_liberty [file join $platform(sram_lib) ${macro}_$sram_suffix.lib]
}
say "top netlist [flow_env REPORT_TOP_NETLIST]"
say "lane netlist [flow_env REPORT_LANE_NETLIST]"
read_verilog [flow_env REPORT_TOP_NETLIST]
read_verilog [flow_env REPORT_LANE_NETLIST]
link_design -hier $design(name)

# parasitics of the top, and of each lane below its instance
read_spef [flow_env REPORT_TOP_SPEF]
foreach lane $lanes {
  read_spef -path $lane [flow_env REPORT_LANE_SPEF]
}
say "parasitics [flow_env REPORT_TOP_SPEF], and [flow_env REPORT_LANE_SPEF] for $lanes"
read_sdc [file join [flow_env REPORT_SDC_DIR] $design(name).$mode.sdc]
set_propagated_clock [all_clocks]

# built arrival at each regional gate against the plan, as planned without OCV
if {$mode eq "func"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set plan [read_trunk_plan [flow_env REPORT_PLAN]]
  say ""
  say [format "%-24s %10s %10s %10s" "regional gate" "plan (ns)" "built (ns)" deviation]
  set built {}
  dict for {gate item} [dict get $plan gates] {
    set planned [lindex $item 1]
    set pin [sta::find_pin $gate.u_cell/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock report: no clock pin for the regional gate $gate"
    }
    set arrival [get_property $pin arrival_max_rise]
    set deviation [expr {100.0 * ($arrival - $planned) / $planned}]
    lappend built $arrival
    say [format "%-24s %10.3f %10.3f %9.1f%%" $gate $planned $arrival $deviation]
    judge [expr {abs($deviation) <= $gate_deviation_pct}] \
      [format "%s within %.0f%% of its plan (%.1f%%)" $gate $gate_deviation_pct $deviation]
  }
  set spread [expr {[tcl::mathfunc::max {*}$built] - [tcl::mathfunc::min {*}$built]}]
  judge [expr {$spread <= $trunk_spread_ns}] [format "trunk spread %.3f ns, at most %.2f ns" $spread $trunk_spread_ns]
}

# insertion and skew of each clock over the registers of every level, with
# the late derate of the constraints
set_timing_derate -early [lindex $timing(derate) 0]
set_timing_derate -late [lindex $timing(derate) 1]
say ""
say [format "%-9s %-8s %9s %11s %11s %9s" clock level registers "first (ns)" "last (ns)" "skew (ns)"]
dict for {clock limit} $limits {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set level [expr {[regexp {^([^/]+)/.+/} $name match instance] ? $instance : "top"}]
    dict lappend arrivals $level [get_property $pin arrival_max_rise]
  }
  set all {}
  foreach level [lsort -dictionary [dict keys $arrivals]] {
    set times [dict get $arrivals $level]
    lappend all {*}$times
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    say [format "%-9s %-8s %9d %11.3f %11.3f %9.3f" $clock $level [llength $times] $first $last [expr {$last - $first}]]
  }
  if {[llength $all] == 0} {
    judge 0 "$clock reaches no register"
    continue
  }
  set first [tcl::mathfunc::min {*}$all]
  set last [tcl::mathfunc::max {*}$all]
  say [format "%-9s %-8s %9d %11.3f %11.3f %9.3f" $clock all [llength $all] $first $last [expr {$last - $first}]]
  judge [expr {$last <= [dict get $limit insertion]}] \
    [format "%s insertion %.3f ns in %s mode, at most %.1f ns" $clock $last $mode [dict get $limit insertion]]
  judge [expr {$last - $first <= [dict get $limit skew]}] \
    [format "%s skew %.3f ns in %s mode, at most %.1f ns" $clock [expr {$last - $first}] $mode [dict get $limit skew]]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
if {$failures} {
  puts "clock report: $failures misses in $mode mode"
  exit 1
}
puts "clock report: every target met in $mode mode"
