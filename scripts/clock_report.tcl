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
set companion [expr {[info exists ::env(REPORT_COMPANION)] ? $::env(REPORT_COMPANION) : ""}]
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

proc level_of {name} {
  return [expr {[regexp {^([^/]+)/.+/} $name match instance] ? $instance : "top"}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Planned trunk buffers from the clock port to a pin, in order of arrival
proc trunk_path {pin buffers} {
  set path {}
  while {1} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return $path
    }
    set name [get_full_name [$driver instance]]
    if {![dict exists $buffers $name]} {
      error "clock report: $name drives the trunk toward [get_full_name $pin] but is not in the plan"
    }
    set path [linsert $path 0 $name]
    set pin [get_pins $name/A]
  }
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 90} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule [join [lmap cell $header width $widths {format %-${width}s $cell}] "  "] $rule]
  foreach row $rows {
    lappend text [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]]
  }
  lappend text $rule ""
  return $text
}

# Worst path of one kind into or out of an instance, as "slack start end"
proc worst_path {direction delay inst} {
  set paths [find_timing_paths -$direction $inst -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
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
  say "plan [flow_env REPORT_PLAN]"
  set plan [read_trunk_plan [flow_env REPORT_PLAN]]
  set buffers [dict get $plan buffers]
  say ""
  say [format "%-24s %10s %10s %10s %10s" "regional gate" "plan (ns)" "built (ns)" "diff (ns)" "diff (%)"]
  set gate_rows {}
  set part_rows {}
  set built {}
  dict for {gate item} [dict get $plan gates] {
    set planned [lindex $item 1]
    set pin [sta::find_pin $gate.u_cell/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock report: no clock pin for the regional gate $gate"
    }
    set arrival [get_property $pin arrival_max_rise]
    set difference [expr {$arrival - $planned}]
    set deviation [expr {100.0 * $difference / $planned}]
    set ok [expr {abs($deviation) <= $gate_deviation_pct}]
    lappend built $arrival
    say [format "%-24s %10.3f %10.3f %+10.3f %+9.1f%%" $gate $planned $arrival $difference $deviation]
    judge $ok [format "%s within %.0f%% of its plan (%+.1f%%)" $gate $gate_deviation_pct $deviation]
    lappend gate_rows [list $gate [format %.3f $planned] [format %.3f $arrival] [format %+.3f $difference] \
      [format %+.1f $deviation] [expr {$ok ? "yes" : "no"}]]

    # split the difference at the first buffer of each part of the trunk and
    # at the last buffer, which feeds the lane pin or the reorder gate
    set start [expr {[regexp {^([^/]+)/} $gate match lane] ? "$lane/$trunk(lane_pin)" : "$gate.u_cell/CLK"}]
    set path [trunk_path [get_pins $start] $buffers]
    set parts {}
    set entries {}
    foreach name $path {
      regsub {_\d+$} $name {} part
      regsub {_(west|east|\d+)$} $part {} kind
      if {[lindex $parts end] ne $kind} {
        lappend parts $kind
        lappend entries $name
      }
    }
    if {$parts ne {trunk branch leaf}} {
      error "clock report: $gate is fed through [join $parts {, }], expected the trunk, a branch and a leaf"
    }
    lappend entries [lindex $path end]
    set previous 0.0
    set shares {}
    foreach name [lrange $entries 1 end] {
      set offset [expr {[get_property [get_pins $name/A] arrival_max_rise] - [lindex [dict get $buffers $name] 3]}]
      lappend shares [format %+.3f [expr {$offset - $previous}]]
      set previous $offset
    }
    lappend shares [format %+.3f [expr {$difference - $previous}]]
    lappend part_rows [list $gate {*}[lrange $entries 1 end] {*}$shares]
  }
  set spread [expr {[tcl::mathfunc::max {*}$built] - [tcl::mathfunc::min {*}$built]}]
  set channel [open [flow_env REPORT_PLAN]]
  set found [regexp {spread ([\d.]+) ns} [read $channel] match planned_spread]
  close $channel
  if {!$found} {
    error "clock report: [flow_env REPORT_PLAN] states no planned spread"
  }
  say [format "trunk spread: plan %.3f ns, built %.3f ns" $planned_spread $spread]
  judge [expr {$spread <= $trunk_spread_ns}] [format "trunk spread %.3f ns, at most %.2f ns" $spread $trunk_spread_ns]

  # each planned buffer, planned and built arrival at its input
  set buffer_rows {}
  dict for {name item} $buffers {
    set arrival [get_property [get_pins $name/A] arrival_max_rise]
    set net [get_nets -of_objects [get_pins $name/X]]
    lappend buffer_rows [list $name [format %.3f [lindex $item 3]] [format %.3f $arrival] \
      [format %+.3f [expr {$arrival - [lindex $item 3]}]] [llength [get_pins -of_objects $net -filter "direction == input"]] \
      [format %.1f [expr {1e15 * [$net wire_capacitance [sta::cmd_corner] max]}]]]
  }

  if {$companion ne ""} {
    set title "Built clk_core trunk against its plan"
    set text [list $title [string repeat = [string length $title]] ""]
    lappend text {*}[paragraph "\`\`make clock-report\`\` writes this page with\
      \`\`scripts/clock_report.tcl\`\` from the routed top after the hold ECO\
      (\`\`[flow_env REPORT_TOP_NETLIST]\`\` and \`\`[flow_env REPORT_TOP_SPEF]\`\`) with the\
      lane's netlist \`\`[flow_env REPORT_LANE_NETLIST]\`\` and parasitics\
      \`\`[flow_env REPORT_LANE_SPEF]\`\` below each lane instance. The content key of these four\
      files, without the date lines of the parasitics, is [flow_env REPORT_LAYOUT_KEY]. Arrivals are\
      timed in func mode at the slow corner without OCV, as the clk_core trunk plan times them.\
      The planned figures come from the plan that the same top's floorplan wrote\
      (\`\`[flow_env REPORT_PLAN]\`\`)."]
    lappend text {*}[paragraph [format "The planned spread over the twelve gates is %.3f ns and the built\
      spread is %.3f ns. The report fails if any gate is more than %.0f%% off its plan or the built\
      spread exceeds %.2f ns." $planned_spread $spread $gate_deviation_pct $trunk_spread_ns]]
    lappend text "Gates" "-----" ""
    lappend text {*}[rst_table {gate "planned (ns)" "built (ns)" "difference (ns)" "difference (%)" "within limit"} $gate_rows]
    lappend text "Where the difference arises" "---------------------------" ""
    lappend text {*}[paragraph "Each gate's difference is split along its path at the inputs of the\
      planned buffers. The trunk share runs from the port to the first buffer of the gate's branch,\
      the branch share to the first buffer of the leaf, and the leaf share to the leaf's last\
      buffer. The last stage is that buffer and its net, and for a lane gate also the lane's own\
      path from its \`\`clk_core\`\` pin to the gate. The shares add up to the difference."]
    lappend text {*}[rst_table {gate "branch entry" "leaf entry" "last buffer" "trunk (ns)" "branch (ns)" "leaf (ns)" "last stage (ns)"} $part_rows]
    lappend text "Buffers" "-------" ""
    lappend text {*}[paragraph "The loads and the extracted wire capacitance at the slow corner are\
      those of the buffer's output net."]
    lappend text {*}[rst_table {buffer "planned at input (ns)" "built at input (ns)" "difference (ns)" loads "wire (fF)"} $buffer_rows]
    set channel [open $companion.new w]
    puts -nonewline $channel [join [lrange $text 0 end-1] \n]
    close $channel
    file rename -force $companion.new $companion
    say "built trunk table in $companion"
  }
}

# insertion and skew of each clock over the registers of every level, with
# the late derate of the constraints
set_timing_derate -early [lindex $timing(derate) 0]
set_timing_derate -late [lindex $timing(derate) 1]

# clock pins of every SRAM, each with the clocks that reach it. The flat
# link marks no SRAM as a macro, and the SRAMs are found by their masters.
set sram_masters [concat $design(srams) $lane_srams]
set sram_pins {}
set sram_count 0
foreach master $sram_masters {
  foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
    incr sram_count
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend sram_pins $pin
      }
    }
  }
}
judge [expr {[llength $sram_pins] > 0}] "[llength $sram_pins] clock pins on $sram_count SRAMs"
foreach pin $sram_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    judge 0 "SRAM clock pin [get_full_name $pin] reaches no clock"
  }
}

# the gates that synthesis made of register enables, by level, and the
# registers behind them; a regional gate's cell is named u_cell
say ""
say [format "%-8s %12s %17s" level "enable gates" "registers behind"]
set enable_gates [dict create]
set behind_gates [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {[string match *u_cell [get_full_name $gate]]} {
    continue
  }
  set gate_output [get_pins -of_objects $gate -filter "direction == output"]
  set level [level_of [get_full_name $gate_output]]
  dict incr enable_gates $level
  # through the buffer that the layout puts behind the gate, and the tree
  set registers 0
  set nets [list [get_nets -of_objects $gate_output]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        incr registers
      } elseif {[regexp {^sg13g2_(buf|inv)_} [get_property [$pin instance] ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      }
    }
  }
  if {$registers == 0} {
    judge 0 "enable gate [get_full_name $gate] clocks no register"
  }
  dict incr behind_gates $level $registers
}
foreach level [lsort -dictionary [dict keys $enable_gates]] {
  say [format "%-8s %12d %17d" $level [dict get $enable_gates $level] [dict get $behind_gates $level]]
}
say [format "%-8s %12d %17d" all [tcl::mathop::+ 0 {*}[dict values $enable_gates]] [tcl::mathop::+ 0 {*}[dict values $behind_gates]]]

say ""
say [format "%-9s %-8s %9s %11s %11s %11s %9s" clock level registers "first (ns)" "mean (ns)" "last (ns)" "skew (ns)"]
dict for {clock limit} $limits {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $sram_masters} {
      continue
    }
    dict lappend arrivals [level_of [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  set macros [dict create]
  foreach pin $sram_pins {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict lappend macros [level_of [get_full_name $pin]] $pin
    }
  }
  set all {}
  set traced {}
  foreach level [lsort -dictionary [dict keys $arrivals]] {
    set times [dict get $arrivals $level]
    lappend all {*}$times
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set centre [mean $times]
    say [format "%-9s %-8s %9d %11.3f %11.3f %11.3f %9.3f" $clock $level [llength $times] $first $centre $last [expr {$last - $first}]]

    # the level's SRAM clock pins against its registers' window
    if {![dict exists $macros $level]} {
      continue
    }
    foreach pin [dict get $macros $level] {
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_rise]
      set side [expr {$arrival < $first ? "before" : ($arrival > $last ? "after" : "inside")}]
      say [format "%-9s %-8s   SRAM %-36s %9.3f, %+.3f from the mean, %s the window" $clock $level \
        [expr {$level eq "top" ? $name : [string range $name [string length $level/] end]}] \
        $arrival [expr {$arrival - $centre}] $side]
      set inst [$pin instance]
      if {$side eq "inside" || [get_full_name $inst] in $traced} {
        continue
      }

      # worst paths into and out of a macro clocked outside the window
      lappend traced [get_full_name $inst]
      set slacks {}
      foreach {direction delay label} {to max "setup in " from max "setup out" to min "hold in  " from min "hold out "} {
        set path [worst_path $direction $delay $inst]
        if {$path eq ""} {
          say "                     $label  no timed path"
          continue
        }
        lassign $path slack start end
        say [format "                     %s  %+.3f ns  %s -> %s" $label $slack $start $end]
        lappend slacks $slack
      }
      if {[llength $slacks]} {
        set worst [tcl::mathfunc::min {*}$slacks]
        judge [expr {$worst >= 0.0}] [format "%s %s clocked outside the registers' window, worst slack %+.3f ns" \
          $clock [get_full_name $inst] $worst]
      }
    }
  }
  foreach level [dict keys $macros] {
    if {![dict exists $arrivals $level]} {
      judge 0 "$clock reaches SRAMs of $level but none of its registers"
    }
  }
  if {[llength $all] == 0} {
    judge 0 "$clock reaches no register"
    continue
  }
  set first [tcl::mathfunc::min {*}$all]
  set last [tcl::mathfunc::max {*}$all]
  say [format "%-9s %-8s %9d %11.3f %11.3f %11.3f %9.3f" $clock all [llength $all] $first [mean $all] $last [expr {$last - $first}]]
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
