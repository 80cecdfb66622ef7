# ECO figures of one level

set lines {}
set misses {}
set finished {}

proc say {text} {
  global lines
  puts "eco figures: $text"
  lappend lines $text
}

proc judge {ok text} {
  global misses
  if {$ok} {
    say "pass  $text"
  } else {
    say "FAIL  $text"
    lappend misses $text
  }
  return $ok
}

# Write the report and stop with its verdict
proc finish {} {
  global lines misses finished
  set missing {}
  foreach section {1 2 3} {
    if {$section ni $finished} {
      lappend missing $section
    }
  }
  set reasons {}
  if {[llength $missing] > 0} {
    lappend reasons "section [join $missing {, }] did not finish"
  }
  if {[llength $misses] > 0} {
    set listed [join [lrange $misses 0 2] "; "]
    if {[llength $misses] > 3} {
      append listed " and [expr {[llength $misses] - 3}] more"
    }
    lappend reasons "[llength $misses] [expr {[llength $misses] == 1 ? "miss" : "misses"}]: $listed"
  }
  if {[llength $reasons] == 0} {
    say "PASS, spares, changed nets and rerouted nets reported, every slack measured, all three sections written"
  } else {
    say "FAIL, [join $reasons {; }]"
  }
  if {[info exists ::env(FIGURES_OUTPUT)] && $::env(FIGURES_OUTPUT) ne ""} {
    file mkdir [file dirname $::env(FIGURES_OUTPUT)]
    set channel [open $::env(FIGURES_OUTPUT) w]
    puts $channel [join $lines \n]
    close $channel
  }
  exit [expr {[llength $reasons] > 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name {file ""}} {
  if {$file eq ""} {
    set file [setting $name]
  }
  if {![file readable $file]} {
    error "no file $file ($name)"
  }
  return $file
}

proc is_power {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Write the cells and signal nets of the loaded database, one list a line:
# cell NAME MASTER X Y ORIENT, and net NAME LENGTH PINS PORTS SHAPES
proc write_facts {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set cells 0
  foreach inst [$block getInsts] {
    puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr cells
  }
  set nets 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[is_power $net]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set ports [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
    set wire [$net getWire]
    set length -
    set shapes {}
    if {$wire ne "NULL"} {
      set length 0
      $iterator begin $wire
      while {[$iterator next $shape]} {
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
          set name [[$shape getTechLayer] getName]
          if {![$iterator isPatch]} {
            incr length [expr {max($width, $height) - min($width, $height)}]
          }
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    puts $channel [list net [$net getName] $length $pins $ports [lsort $shapes]]
    incr nets
  }
  close $channel
  return [list $cells $nets]
}

# Read facts into the arrays NAME_cells and NAME_nets
proc read_facts {file name} {
  upvar #0 ${name}_cells cells ${name}_nets nets
  array unset cells
  array unset nets
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set kind [lindex $line 0]
    if {$kind eq "cell"} {
      set cells([lindex $line 1]) [lrange $line 2 end]
    } elseif {$kind eq "net"} {
      set nets([lindex $line 1]) [lrange $line 2 end]
    } else {
      error "$file: no fact in '[string range $line 0 60]'"
    }
  }
  close $channel
}

# Names of a list that a global array lacks
proc missing_from {names array} {
  upvar #0 $array facts
  set missing {}
  foreach name $names {
    if {![info exists facts($name)]} {
      lappend missing $name
    }
  }
  return $missing
}

# Items of a list that another list lacks
proc lfilter {items others} {
  set kept {}
  foreach item $items {
    if {$item ni $others} {
      lappend kept $item
    }
  }
  return $kept
}

# Net of every spare pin in one set of facts
proc spare_pin_nets {array} {
  upvar #0 $array nets
  set found [dict create]
  foreach net [array names nets] {
    foreach pin [lindex $nets($net) 1] {
      if {[string match spare_* $pin]} {
        dict set found $pin $net
      }
    }
  }
  return $found
}

proc length_text {length} {
  if {$length eq "-"} {
    return unrouted
  }
  return [format %.1f [microns $length]]
}

# Spare names: logic clusters spare_lNN_ROLEi, register clusters
# spare_rUNITn_ROLEi
proc spare_parts {name} {
  if {[regexp {^(spare_l\d\d)_([a-z]+)\d+$} $name match cluster role]} {
    return [list $cluster logic $role]
  }
  if {[regexp {^(spare_r[a-z]+?\d+)_([a-z]+)\d*$} $name match cluster role]} {
    return [list $cluster register $role]
  }
  return [list - other -]
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc net_load_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend names "port [$bterm getName]"
    }
  }
  return [lsort $names]
}

# Worst slack of the paths through a pin in one corner, or empty
proc through_slack {pin delay corner} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Net names of a SPEF file, escapes taken out
proc spef_nets {file} {
  set names [dict create]
  set name_map [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line match index name]} {
      dict set name_map *$index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line match name]} {
      if {[dict exists $name_map $name]} {
        set name [dict get $name_map $name]
      }
      dict set names [string map {\\ ""} $name] 1
    }
  }
  close $channel
  return $names
}

# The start's facts come from a second session, since a session holds one
# database
if {[info exists ::env(FIGURES_FACTS)]} {
  if {[catch {
    read_db [input_file FIGURES_START]
    lassign [write_facts $::env(FIGURES_FACTS)] cells nets
    puts "eco figures: start facts of [input_file FIGURES_START]: $cells cells, $nets signal nets"
  } message]} {
    puts "eco figures: FAIL, start facts not written: $message"
    exit 1
  }
  exit 0
}

if {[catch {
  source [file join [setting FLOW_ROOT] lib common.tcl]
  source [file join [setting FLOW_ROOT] lib scan.tcl]
  set level [setting FIGURES_LEVEL]
  if {$level ni {str_lane str_top}} {
    error "no level $level"
  }
  source [file join [setting FLOW_ROOT] $level setup.tcl]
  set output [setting FIGURES_OUTPUT]
  set start [input_file FIGURES_START]
  set final [input_file FIGURES_FINAL]
  set sdc [input_file FIGURES_SDC]
  set spef(slow) [input_file FIGURES_SPEF_SLOW]
  set spef(fast) [input_file FIGURES_SPEF_FAST]
  set lane_liberty(slow) ""
  set lane_liberty(fast) ""
  if {$level eq "str_top"} {
    set lane_liberty(slow) [input_file FIGURES_LANE_LIBERTY]
    set lane_liberty(fast) [input_file FIGURES_LANE_LIBERTY [string map {_slow.lib _fast.lib} $lane_liberty(slow)]]
  }
  set_thread_count [expr {[info exists ::env(FIGURES_THREADS)] ? $::env(FIGURES_THREADS) : 2}]
  say "$level, start $start"
  say "final $final"
  say "constraints $sdc, parasitics $spef(slow) (slow) and $spef(fast) (fast)"

  # Take the start's facts in a session of its own
  set work [file rootname $output]
  file mkdir [file dirname $output]
  set ::env(FIGURES_FACTS) $work.start.facts
  exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  unset ::env(FIGURES_FACTS)

  # Read the final database at the slow and fast corners
  define_corners slow fast
  foreach corner {slow fast} {
    lassign $platform(corner,$corner) cell_lib sram_suffix
    read_liberty -corner $corner [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
    foreach macro $design(srams) {
      read_liberty -corner $corner [file join $platform(sram_lib) ${macro}_$sram_suffix.lib]
    }
    if {$lane_liberty($corner) ne ""} {
      say "lane view at the $corner corner: $lane_liberty($corner)"
      read_liberty -corner $corner $lane_liberty($corner)
    }
  }
  read_db $final
  set block [ord::get_db_block]
  lassign [write_facts $work.final.facts] cell_count net_count
  say "final: $cell_count cells, $net_count signal nets"
  read_facts $work.start.facts start
  read_facts $work.final.facts final
  file delete $work.start.facts $work.final.facts

  # Match the cells, which a metal-only change leaves as they were
  set removed [missing_from [array names start_cells] final_cells]
  set added [missing_from [array names final_cells] start_cells]
  set resized {}
  set moved {}
  foreach name [array names start_cells] {
    if {![info exists final_cells($name)]} {
      continue
    }
    lassign $start_cells($name) master x y orient
    lassign $final_cells($name) final_master final_x final_y final_orient
    if {$master ne $final_master} {
      lappend resized "$name $master to $final_master"
    }
    if {$x != $final_x || $y != $final_y || $orient ne $final_orient} {
      lappend moved "$name ($x $y $orient) to ($final_x $final_y $final_orient)"
    }
  }
  foreach {label items} [list added $added removed $removed resized $resized "moved or turned" $moved] {
    judge [expr {[llength $items] == 0}] "[llength $items] cells $label[expr {[llength $items] ? ", first [lindex [lsort $items] 0]" : ""}]"
  }

  set spare_pins(start) [spare_pin_nets start_nets]
  set spare_pins(final) [spare_pin_nets final_nets]

  # 1. Spares used and left
  say ""
  say "1. Spares used and left"
  say "a spare counts as used when any of its signal pins is on another net than in the start, or its output's net gained a load"
  set used {}
  set used_lines {}
  set by_cluster [dict create]
  set by_kind [dict create]
  set spare_total 0
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list [$inst getName] $inst]
    }
  }
  foreach item [lsort -dictionary -index 0 $spares] {
    lassign $item name inst
    incr spare_total
    lassign [spare_parts $name] cluster kind role
    set cell [[$inst getMaster] getName]
    set changes {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [is_power [$iterm getNet]]} {
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      set before [expr {[dict exists $spare_pins(start) $pin] ? [dict get $spare_pins(start) $pin] : "open"}]
      set after [expr {[dict exists $spare_pins(final) $pin] ? [dict get $spare_pins(final) $pin] : "open"}]
      if {$before ne $after} {
        lappend changes "[[$iterm getMTerm] getName] $before to $after"
      } elseif {[$iterm isOutputSignal] && $after ne "open" && [info exists start_nets($after)]} {
        set gained [lfilter [concat {*}[lrange $final_nets($after) 1 2]] [concat {*}[lrange $start_nets($after) 1 2]]]
        if {[llength $gained] > 0} {
          lappend changes "[[$iterm getMTerm] getName] $after gained [join $gained {, }]"
        }
      }
    }
    set is_used [expr {[llength $changes] > 0}]
    foreach {table key} [list by_cluster [list $cluster $kind] by_kind [list $kind $role $cell]] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key {0 0}
      }
      lassign [dict get [set $table] $key] cells in_use
      dict set $table $key [list [incr cells] [incr in_use $is_used]]
    }
    if {$is_used} {
      lappend used $name
      lappend used_lines [format "%-24s %-18s %-9s %-20s %s" $name $cluster $role $cell [join $changes {, }]]
    }
  }
  judge [expr {$spare_total > 0}] "$spare_total spare cells found"
  say ""
  say "used spares"
  say [format "%-24s %-18s %-9s %-20s %s" spare cluster role cell "pins, start net to final net"]
  foreach line $used_lines {
    say $line
  }
  if {[llength $used_lines] == 0} {
    say "none"
  }
  say ""
  say "by cluster"
  say [format "%-18s %-9s %6s %6s %6s" cluster kind cells used left]
  foreach key [lsort -dictionary [dict keys $by_cluster]] {
    lassign [dict get $by_cluster $key] cells in_use
    say [format "%-18s %-9s %6d %6d %6d" {*}$key $cells $in_use [expr {$cells - $in_use}]]
  }
  say ""
  say "by kind"
  say [format "%-9s %-10s %-20s %6s %6s %6s" kind role cell cells used left]
  foreach key [lsort [dict keys $by_kind]] {
    lassign [dict get $by_kind $key] cells in_use
    say [format "%-9s %-10s %-20s %6d %6d %6d" {*}$key $cells $in_use [expr {$cells - $in_use}]]
  }
  say [format "total: %d spare cells, %d used, %d left" $spare_total [llength $used] [expr {$spare_total - [llength $used]}]]
  set channel [open $work.used w]
  puts -nonewline $channel [join $used \n]
  close $channel
  say "used spares listed in $work.used"
  lappend finished 1

  # Sort the nets by change
  set changed {}
  set rerouted {}
  foreach name [lsort -dictionary [array names final_nets]] {
    if {![info exists start_nets($name)]} {
      lappend changed $name
      continue
    }
    lassign $start_nets($name) start_length start_pins start_ports start_shapes
    lassign $final_nets($name) final_length final_pins final_ports final_shapes
    if {$start_pins ne $final_pins || $start_ports ne $final_ports} {
      lappend changed $name
    } elseif {$start_shapes ne $final_shapes} {
      lappend rerouted $name
    }
  }
  set gone [lsort -dictionary [missing_from [array names start_nets] final_nets]]

  # 2. Nets whose connections changed
  say ""
  say "2. Nets whose connections changed, new nets and removed nets"
  say "length: centre line of the routed wires, vias and patches left out"
  say "setup: worst slack of the paths through the net's driver at the slow corner, hold: the same at the fast corner, func mode"
  say "a net that the timer finds constant in func mode (tie cells, case analysis) and a net without load have no path: neither is timed"
  read_sdc $sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
  }
  set_timing_derate -early [lindex $timing(derate) 0]
  set_timing_derate -late [lindex $timing(derate) 1]
  say "derate [lindex $timing(derate) 0] early, [lindex $timing(derate) 1] late"

  # Check the parasitics against the database
  set database_names [dict create]
  foreach net [$block getNets] {
    dict set database_names [string map {\\ ""} [$net getName]] 1
  }
  foreach corner {slow fast} {
    set spef_names($corner) [spef_nets $spef($corner)]
    set foreign 0
    foreach name [dict keys $spef_names($corner)] {
      if {![dict exists $database_names $name]} {
        incr foreign
      }
    }
    judge [expr {[dict size $spef_names($corner)] > 0 && $foreign == 0}] \
      "$corner parasitics: [dict size $spef_names($corner)] nets, $foreign of them not in the final database"
  }

  # Take the drivers whose nets lack parasitics in whole or in part
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line match pin]} {
      dict set unannotated [string map {\\ ""} $pin] 1
    }
  }

  say [format "%-40s %-7s %-44s %6s %9s %9s %10s %10s" net change "driver (cell)" fanout "before" "length" "setup" "hold"]
  say [format "%-40s %-7s %-44s %6s %9s %9s %10s %10s" "" "" "" "" "(um)" "(um)" "(ns)" "(ns)"]
  set timed 0
  set constant 0
  set unloaded 0
  set setup_slacks {}
  set hold_slacks {}
  foreach name $changed {
    set net [$block findNet $name]
    set driver [net_driver_pin $net]
    set loads [net_load_names $net]
    set length [lindex $final_nets($name) 0]
    if {[info exists start_nets($name)]} {
      set change changed
      set before [length_text [lindex $start_nets($name) 0]]
    } else {
      set change new
      set before -
    }
    if {$driver eq ""} {
      set driver_text none
    } elseif {[string match *dbBTerm* $driver]} {
      set driver_text "port [$driver getName]"
    } else {
      set driver_text "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])"
    }

    # Time the net, or say why not
    set setup -
    set hold -
    set pin ""
    set value X
    if {$driver ne ""} {
      set pin [expr {[string match *dbBTerm* $driver] ? [sta::get_port_pin [get_ports [$driver getName]]] : [sta::db_to_sta_pin $driver]}]
      set value [sta::pin_sim_logic_value $pin]
    }
    if {$value in {0 1}} {
      set setup "constant $value"
      set hold "constant $value"
      incr constant
    } elseif {[llength $loads] == 0} {
      set setup "no load"
      set hold "no load"
      incr unloaded
    } elseif {$driver eq ""} {
      judge 0 "$name has loads and no driver"
    } else {
      set plain [string map {\\ ""} $name]
      foreach corner {slow fast} {
        if {![dict exists $spef_names($corner) $plain]} {
          judge 0 "$name has no parasitics at the $corner corner"
        }
      }
      set driver_name [expr {[string match *dbBTerm* $driver] ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      if {[dict exists $unannotated [string map {\\ ""} $driver_name]]} {
        judge 0 "$name: the parasitics miss its wires in whole or in part"
      }
      set setup [through_slack $pin max slow]
      set hold [through_slack $pin min fast]
      if {$setup eq ""} {
        set setup none
        judge 0 "$name: no constrained setup path through it at the slow corner"
      } else {
        lappend setup_slacks $setup
        set setup [format %+.3f $setup]
      }
      if {$hold eq ""} {
        set hold none
        judge 0 "$name: no constrained hold path through it at the fast corner"
      } else {
        lappend hold_slacks $hold
        set hold [format %+.3f $hold]
      }
      incr timed
    }
    if {[llength $loads] > 0 && $length eq "-"} {
      judge 0 "$name has loads and no routing"
    }
    say [format "%-40s %-7s %-44s %6d %9s %9s %10s %10s" $name $change $driver_text [llength $loads] $before [length_text $length] $setup $hold]
    say "  loads: [expr {[llength $loads] ? [join $loads {, }] : "none"}]"
    if {$change eq "changed"} {
      set start_pins [concat [lindex $start_nets($name) 1] [lmap port [lindex $start_nets($name) 2] {string cat "port " $port}]]
      set final_pins [concat [lindex $final_nets($name) 1] [lmap port [lindex $final_nets($name) 2] {string cat "port " $port}]]
      set gained [lfilter $final_pins $start_pins]
      set lost [lfilter $start_pins $final_pins]
      say "  gained: [expr {[llength $gained] ? [join $gained {, }] : "none"}]; lost: [expr {[llength $lost] ? [join $lost {, }] : "none"}]"
    }
  }
  foreach name $gone {
    lassign $start_nets($name) start_length start_pins start_ports
    say [format "%-40s %-7s %s" $name removed "start pins: [join [concat $start_pins $start_ports] {, }]"]
  }
  say "[llength $changed] nets changed or new ([llength [missing_from $changed start_nets]] new), [llength $gone] removed: $timed timed, $constant constant, $unloaded without load"
  if {[llength $setup_slacks] > 0} {
    say [format "worst: %+.3f ns setup at the slow corner, %+.3f ns hold at the fast corner" \
      [tcl::mathfunc::min {*}$setup_slacks] [tcl::mathfunc::min {*}$hold_slacks]]
  }
  lappend finished 2

  # 3. Nets rerouted without a connection change
  say ""
  say "3. Nets rerouted with the same connections"
  say [format "%-40s %10s %10s %10s" net "before (um)" "after (um)" "change (um)"]
  foreach name $rerouted {
    set before [lindex $start_nets($name) 0]
    set after [lindex $final_nets($name) 0]
    set delta -
    if {$before ne "-" && $after ne "-"} {
      set delta [format %+.1f [microns [expr {$after - $before}]]]
    }
    say [format "%-40s %10s %10s %10s" $name [length_text $before] [length_text $after] $delta]
    if {$after eq "-" && [llength [lindex $final_nets($name) 1]] + [llength [lindex $final_nets($name) 2]] > 1} {
      judge 0 "$name lost its routing"
    }
  }
  say "[llength $rerouted] nets rerouted"
  lappend finished 3
} message]} {
  puts $::errorInfo
  say "cannot run: $message"
}
finish
