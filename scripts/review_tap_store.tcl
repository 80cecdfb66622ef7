# Tap store placement and outputs

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]

set results [flow_env REVIEW_RESULTS]
set macro_pattern [lindex $floorplan(tap_store) 0]
set orientation R270

proc fail {message} {
  puts "review tap store: FAIL, $message"
  exit 1
}

foreach file {final.odb str_lane_slow.spef} {
  if {![file exists [file join $results $file]]} {
    fail "no $file in $results"
  }
}

# load the routed lane at the slow corner, where loads and slews are worst
read_libraries slow
read_db [file join $results final.odb]
set ::clock_tree_built 1
read_sdc [flow_env REVIEW_SDC]
set_propagated_clock [all_clocks]
read_spef [file join $results str_lane_slow.spef]
puts "review tap store: routed lane from $results, slow corner"

# find the one tap store and its orientation (R270 is DEF's E)
set found [insts_of_master $macro_pattern]
if {[llength $found] != 1} {
  fail "[llength $found] instances of $macro_pattern, expected one"
}
set sram [lindex $found 0]
set name [plain_name $sram]
set box [$sram getBBox]
set centre_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
set west_edge [microns [$box xMin]]
puts [format "review tap store: %s (%s) at %.2f to %.2f um in x, orientation %s" $name \
  [[$sram getMaster] getName] $west_edge [microns [$box xMax]] [$sram getOrient]]

# Check that every signal pin lies west of the macro's centre
set signal_pins 0
set east_pins {}
set deepest 0.0
foreach iterm [$sram getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pin_box [$iterm getBBox]
  set pin_x [expr {([microns [$pin_box xMin]] + [microns [$pin_box xMax]]) / 2}]
  set deepest [expr {max($deepest, $pin_x - $west_edge)}]
  if {$pin_x >= $centre_x} {
    lappend east_pins [[$iterm getMTerm] getName]
  }
}
puts [format "review tap store: %d signal pins, the farthest %.2f um in from the west edge, centre at %.2f um" \
  $signal_pins $deepest [expr {$centre_x - $west_edge}]]

# Read each connected output against its capacitance and slew limits, as
# the timer reports the worst pin of the net
proc limit_figures {net} {
  with_output_to_variable text {report_check_types -max_capacitance -max_slew -net $net -digits 4}
  set figures [dict create]
  foreach {check names} {slew {slew_limit slew} capacitance {cap_limit cap}} {
    set row [format {max %s\s+Pin[^\n]*\n-+\n\S+\s+([0-9.]+)\s+([0-9.]+)} $check]
    if {![regexp $row $text match limit value]} {
      return ""
    }
    dict set figures [lindex $names 0] $limit
    dict set figures [lindex $names 1] $value
  }
  return $figures
}

set outputs 0
set misses {}
set worst_cap_slack ""
set worst_slew_slack ""
foreach iterm [$sram getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  incr outputs
  set pin_name [[$iterm getMTerm] getName]
  set figures [limit_figures [get_nets -of_objects [get_pins $name/$pin_name]]]
  if {$figures eq ""} {
    lappend misses "$pin_name has no limit report"
    continue
  }
  set cap_slack [expr {[dict get $figures cap_limit] - [dict get $figures cap]}]
  set slew_slack [expr {[dict get $figures slew_limit] - [dict get $figures slew]}]
  if {$worst_cap_slack eq "" || $cap_slack < [lindex $worst_cap_slack 0]} {
    set worst_cap_slack [list $cap_slack $pin_name [dict get $figures cap] [dict get $figures cap_limit]]
  }
  if {$worst_slew_slack eq "" || $slew_slack < [lindex $worst_slew_slack 0]} {
    set worst_slew_slack [list $slew_slack $pin_name [dict get $figures slew] [dict get $figures slew_limit]]
  }
  if {$cap_slack < 0 || $slew_slack < 0} {
    lappend misses "$pin_name ([dict get $figures cap] pF, [dict get $figures slew] ns)"
  }
}
if {$outputs == 0} {
  fail "$name has no connected output"
}
lassign $worst_cap_slack slack pin value limit
puts [format "review tap store: %d outputs, worst load %s pF at %s against %s pF" $outputs $value $pin $limit]
lassign $worst_slew_slack slack pin value limit
puts [format "review tap store: worst slew %s ns on the net of %s against %s ns" $value $pin $limit]

# time setup through the read data, which leaves the SRAM late in the cycle
set path_ends [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1]
if {[llength $path_ends] == 0} {
  fail "no timed path through $name/A_DOUT"
}
set path_end [lindex $path_ends 0]
set read_slack [sta::time_sta_ui [$path_end slack]]
puts [format "review tap store: worst setup through the read data %+.3f ns at %s" $read_slack [get_full_name [$path_end pin]]]

if {[$sram getOrient] ne $orientation} {
  fail "$name stands [$sram getOrient], expected $orientation (DEF E)"
}
if {[llength $east_pins] > 0} {
  fail "[llength $east_pins] signal pins at or east of the centre, first [join [lrange $east_pins 0 4] {, }]"
}
if {[llength $misses] > 0} {
  fail "[llength $misses] outputs over their limits, first [join [lrange $misses 0 4] {, }]"
}
if {$read_slack < 0} {
  fail [format "setup through the read data %+.3f ns" $read_slack]
}
puts "review tap store: PASS, $orientation with all $signal_pins signal pins west of the centre, $outputs outputs within their capacitance and slew limits"
