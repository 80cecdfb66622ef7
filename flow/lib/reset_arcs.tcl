# Reset arcs of a level's timing view

# Stop with a reason
proc stop {message} {
  puts "flow: reset arcs: FAIL, $message"
  exit 1
}

# Find a pin's setup table on one clock
proc find_table {pin clock} {
  global lines
  set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
  if {$start < 0} {
    return {}
  }
  set related -1
  for {set line [expr {$start + 1}]} {$line < [llength $lines]} {incr line} {
    set text [lindex $lines $line]
    if {$text eq "    \}"} {
      return {}
    }
    if {[string trim $text] eq "related_pin : \"$clock\";"} {
      set related $line
    }
    if {$related > 0 && [regexp {^\s*timing_type : (\w+);} $text -> type] && $type ne "setup_rising"} {
      set related -1
    }
    if {$related > 0 && [regexp {^\s*rise_constraint\((\w+)\) \{} $text -> template]} {
      set first [expr {$line + 1}]
      set last $first
      while {![string match {*");} [lindex $lines $last]]} {
        incr last
      }
      return [list $first $last $template]
    }
  }
  return {}
}

# Read a template's axes
proc template_axes {template} {
  global lines
  set start [lsearch -exact $lines "  lu_table_template($template) \{"]
  set axes [dict create]
  for {set line [expr {$start + 1}]} {[lindex $lines $line] ne "  \}"} {incr line} {
    set text [string trim [lindex $lines $line]]
    if {[regexp {^variable_(\d) : (\w+);} $text -> number name]} {
      dict set axes variable_$number $name
    }
    if {[regexp {^index_(\d)\("([^"]+)"\);} $text -> number values]} {
      dict set axes index_$number [split $values ,]
    }
  }
  return $axes
}

# Rewrite the reset arcs of one corner's view
# Each arc becomes the level's worst use of its own reset bound over every
# mode, less that bound: the negative of the worst slack from the rising
# reset to the registers of its clock, at each point of the arc's table.
#
# A session times every mode, or with FLOW_RESET_MODE one mode alone and
# writes that mode's uses to views/NAME_CORNER.MODE.uses, so that a level
# whose blocks have a view of each mode reads the matching one. With
# FLOW_RESET_MERGE the session times nothing and takes every mode's uses from
# those files. A session that times every mode also writes a view of each
# mode, views/NAME_CORNER.MODE.lib, whose reset arcs are that mode's use alone.
proc rewrite_reset_arcs {resets} {
  global design lines
  if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    set_thread_count $::env(FLOW_THREADS)
  } else {
    set_thread_count $design(threads)
  }
  set corner [flow_env FLOW_CORNER]
  set results [flow_env FLOW_RESULTS]
  set view_in [file join $results $design(name)_$corner.lib]
  set view_out [expr {[info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW) ne "" ? $::env(FLOW_VIEW) : $view_in}]
  set one_mode [expr {[info exists ::env(FLOW_RESET_MODE)] ? $::env(FLOW_RESET_MODE) : ""}]
  set merge [expr {[info exists ::env(FLOW_RESET_MERGE)] && $::env(FLOW_RESET_MERGE) ne ""}]
  if {$one_mode ne "" && $merge} {
    stop "FLOW_RESET_MODE and FLOW_RESET_MERGE are both set"
  }

  # Check the inputs
  if {![file exists $view_in]} {
    stop "no view $view_in; write it first"
  }
  set spef [file join $results $design(name)_$corner.spef]
  if {![file exists $spef]} {
    stop "no $corner parasitics in $spef"
  }

  # Constraints without driving cells, as the views step wrote them
  set sdc_folder [file dirname [flow_env FLOW_SDC]]
  set copies [file join $results views]
  foreach sdc [glob [file join $sdc_folder $design(name)*.sdc]] {
    if {![file exists [file join $copies [file tail $sdc]]]} {
      stop "no copy of [file tail $sdc] in $copies; run the views step first"
    }
  }

  # List the modes, the FLOW_SDC's first
  set first [lindex [split [file tail [flow_env FLOW_SDC]] .] 1]
  set modes [list $first]
  foreach sdc [lsort [glob [file join $sdc_folder $design(name).*.sdc]]] {
    set mode [lindex [split [file tail $sdc] .] 1]
    if {$mode ni $modes} {
      lappend modes $mode
    }
  }
  if {$one_mode ne "" && $one_mode ni $modes} {
    stop "no mode $one_mode among [join $modes {, }]"
  }
  set timed [expr {$one_mode ne "" ? [list $one_mode] : $modes}]

  # Read the view's text
  set channel [open $view_in]
  set lines [split [read $channel] \n]
  close $channel

  # Tables to replace
  set tables [dict create]
  foreach pin $resets {
    set clock ""
    foreach name {clk_core clk_smp} {
      if {[find_table $pin $name] ne ""} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      stop "$pin has no setup arc in $view_in"
    }
    lassign [find_table $pin $clock] first last template
    set axes [template_axes $template]
    if {[dict get $axes variable_1] ne "related_pin_transition" || [dict get $axes variable_2] ne "constrained_pin_transition"} {
      stop "$template of $pin has axes [dict get $axes variable_1] and [dict get $axes variable_2]"
    }
    dict set tables $pin [list $clock $first $last [dict get $axes index_1] [dict get $axes index_2]]
  }

  # Each mode's use at each point: key {mode pin row column}, value {use end}
  set uses [dict create]
  set notes {}
  if {$merge} {
    foreach mode $modes {
      set file [file join $copies $design(name)_$corner.$mode.uses]
      if {![file exists $file]} {
        stop "no uses of the $mode mode in $file; time that mode first"
      }
      set channel [open $file]
      set count 0
      while {[gets $channel line] >= 0} {
        if {[llength $line] != 5} {
          stop "unparsed line in $file: $line"
        }
        lassign $line pin row column use end
        dict set uses [list $mode $pin $row $column] [list $use $end]
        incr count
      }
      close $channel
      lappend notes "$mode mode: $count points from $file"
    }
  } else {
    # Level of one corner
    read_libraries $corner
    read_db [file join $results final.odb]
    set ::clock_tree_built 1

    # The modes share the level's common SDC, so a later mode's file read
    # over an earlier one leaves that mode's constraints.
    foreach mode $timed {
      read_sdc [file join $copies $design(name).$mode.sdc]
      set_propagated_clock [all_clocks]
      read_spef $spef
      foreach pin $resets {
        lassign [dict get $tables $pin] clock first last clock_slews reset_slews
        set port [get_ports $pin]
        set clock_port [get_ports $clock]

        # refuse a reset that reaches the other clock
        # Paths are taken by the clock that captures them, since a block's
        # view counts as a register of both clocks with every pin as its data.
        foreach other {clk_core clk_smp} {
          if {$other ne $clock && [find_timing_paths -rise_from $port -to [get_clocks $other] -path_delay max -group_path_count 1] ne ""} {
            stop "$pin reaches $other registers in the $mode mode, which the view has no arc for"
          }
        }
        set ends [get_clocks $clock]
        for {set row 0} {$row < [llength $clock_slews]} {incr row} {
          set_input_transition [lindex $clock_slews $row] $clock_port
          for {set column 0} {$column < [llength $reset_slews]} {incr column} {
            set_input_transition [lindex $reset_slews $column] $port
            set paths [find_timing_paths -rise_from $port -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
            if {$paths eq ""} {
              stop "$pin reaches no $clock register in the $mode mode"
            }
            set path [lindex $paths 0]
            set use [expr {-[$path slack] * 1e9}]
            dict set uses [list $mode $pin $row $column] [list $use [get_full_name [$path pin]]]
            if {$row == 0 && $column == 0} {
              lappend notes [format "%s %s mode: worst %s, %.4f ns of the bound left at zero slews" \
                $pin $mode [get_full_name [$path pin]] [expr {-$use}]]
            }
          }
        }
        set_input_transition 0 [list $port $clock_port]
      }
    }
  }

  # One mode's uses, for a later merge
  if {$one_mode ne ""} {
    set file [file join $copies $design(name)_$corner.$one_mode.uses]
    set channel [open $file w]
    dict for {key value} $uses {
      lassign $key mode pin row column
      lassign $value use end
      puts $channel [list $pin $row $column [format %.6f $use] $end]
    }
    close $channel
    foreach note $notes {
      puts "flow: reset arcs: $note"
    }
    puts "flow: reset arcs: wrote the $one_mode mode's uses to $file"
    return
  }

  # Worst use over the modes at each point
  set worst [dict create]
  foreach mode $modes {
    foreach pin $resets {
      lassign [dict get $tables $pin] clock first last clock_slews reset_slews
      for {set row 0} {$row < [llength $clock_slews]} {incr row} {
        for {set column 0} {$column < [llength $reset_slews]} {incr column} {
          if {![dict exists $uses [list $mode $pin $row $column]]} {
            stop "no use of $pin in the $mode mode at point $row $column"
          }
          lassign [dict get $uses [list $mode $pin $row $column]] use end
          set key [list $pin $row $column]
          if {![dict exists $worst $key] || $use > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $use $mode $end]
          }
        }
      }
    }
  }

  # Write the corrected view, and each mode's view after a session that
  # timed every mode
  set stock_lines $lines
  set lines [replace_reset_tables $stock_lines $resets $tables $worst]
  set channel [open $view_out w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  foreach pin $resets {
    set stock [lindex [split [string trim [lindex $stock_lines [lindex [dict get $tables $pin] 1]] { values(",\\}] ,] 0]
    lassign [dict get $worst [list $pin 0 0]] use mode end
    lappend notes [format "%s on %s: %.4f ns at zero slews, was %s; from the %s mode at %s" \
      $pin [lindex [dict get $tables $pin] 0] $use $stock $mode $end]
  }
  if {!$merge} {
    foreach mode $modes {
      set own [dict create]
      dict for {key value} $uses {
        if {[lindex $key 0] eq $mode} {
          dict set own [lrange $key 1 end] [list [lindex $value 0] $mode [lindex $value 1]]
        }
      }
      set file [file join $copies $design(name)_$corner.$mode.lib]
      set channel [open $file w]
      puts -nonewline $channel [join [replace_reset_tables $stock_lines $resets $tables $own] \n]
      close $channel
      lappend notes "wrote the $mode mode's view $file"
    }
  }
  foreach note $notes {
    puts "flow: reset arcs: $note"
  }
  puts "flow: reset arcs: wrote $view_out from $view_in, modes [join $modes {, }]"
}

# A view's lines with each reset pin's table replaced by the uses that a dict
# of {pin row column} gives
# Each new table has the rows of the old one, so no line moves.
proc replace_reset_tables {lines resets tables uses} {
  foreach pin $resets {
    lassign [dict get $tables $pin] clock first last clock_slews reset_slews
    set rows {}
    for {set row 0} {$row < [llength $clock_slews]} {incr row} {
      set values {}
      for {set column 0} {$column < [llength $reset_slews]} {incr column} {
        lappend values [format %.5f [lindex [dict get $uses [list $pin $row $column]] 0]]
      }
      lappend rows "\"[join $values ,]\""
    }
    set table {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set text [expr {$index == 0 ? " values(" : " "}][lindex $rows $index]
      append text [expr {$index == [llength $rows] - 1 ? ");" : ",\\"}]
      lappend table $text
    }
    set lines [lreplace $lines $first $last {*}$table]
  }
  return $lines
}
