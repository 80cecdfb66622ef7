# Clock trees below the trunk

# the router's own commands stand in the tools folder
source [file join [file dirname $::env(FLOW_ROOT)] tools layout_hooks.tcl]

# Buffers and gates of the trunk plan, from its tables
proc read_trunk_plan {file} {
  set channel [open $file]
  set section ""
  set buffers [dict create]
  set gates [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Route|Buffers|Gates|Clocks)$} $line]} {
      set section $line
    } elseif {$section eq "Buffers"
      && [regexp {^(\S+)\s+(\S+)\s+([-\d.]+),\s+([-\d.]+)\s+([-\d.]+)$} $line match name cell x y arrival]} {
      dict set buffers $name [list $cell $x $y $arrival]
    } elseif {$section eq "Gates"
      && [regexp {^(u_\S+)\s+([-\d.]+),\s+([-\d.]+)\s+(\S+)\s+([-\d.]+)$} $line match name x y leaf arrival]} {
      dict set gates $name [list $leaf $arrival]
    }
  }
  close $channel
  if {[dict size $buffers] == 0 || [dict size $gates] != 12} {
    error "tree: $file holds [dict size $buffers] buffers and [dict size $gates] gates, expected a trunk and twelve gates"
  }
  return [dict create buffers $buffers gates $gates]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock pin of a planned gate: the lane's clk_core pin for a lane gate, else
# the gate's own
proc plan_gate_pin {gate} {
  global trunk platform
  if {[regexp {^([^/]+)/} $gate match lane]} {
    return [[[ord::get_db_block] findInst $lane] findITerm $trunk(lane_pin)]
  }
  return [[find_inst $platform(clock_gate) "$gate.*"] findITerm CLK]
}

# Hold the standing trunk to its plan: every buffer of its cell on its site,
# and every gate on the last buffer of its leaf. The buffers are then kept
# from repairs.
proc check_trunk {plan} {
  set block [ord::get_db_block]
  set misses 0
  dict for {name site} [dict get $plan buffers] {
    lassign $site cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "tree: planned buffer $name is missing"
      incr misses
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set master [[$inst getMaster] getName]
    if {$master ne $cell || abs([microns $inst_x] - $x) > 0.01 || abs([microns $inst_y] - $y) > 0.01} {
      puts [format "tree: %s is %s at %.2f, %.2f, planned %s at %.2f, %.2f" $name $master \
        [microns $inst_x] [microns $inst_y] $cell $x $y]
      incr misses
    }
    $inst setDoNotTouch 1
  }

  dict for {gate item} [dict get $plan gates] {
    set leaf [lindex $item 0]
    set driver [net_driver_iterm [[plan_gate_pin $gate] getNet]]
    if {$driver eq "" || ![string match ${leaf}_* [[$driver getInst] getName]]} {
      puts "tree: $gate is not fed from $leaf"
      incr misses
    }
  }
  if {$misses} {
    error "tree: the standing trunk differs from its plan in $misses places"
  }
  puts "tree: trunk of [dict size [dict get $plan buffers]] buffers stands as planned"
}

# Keep the trunk and H nets on the thick upper layers that the plan assumed
proc hold_trunk_layers {plan ports} {
  global trunk
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists [dict get $plan buffers] [$inst getName]] || [string match smp_* [$inst getName]]} {
      lappend names [[[$inst findITerm X] getNet] getName]
    }
  }
  foreach port $ports {
    lappend names [[[[ord::get_db_block] findBTerm $port] getNet] getName]
  }
  hook_net_layers $names $trunk(layers)
  return $names
}

# Wire that a net needs at most: the way from its driver to each of its
# loads, with a margin
proc net_length_bound {net margin} {
  set driver [net_driver_iterm $net]
  if {$driver ne ""} {
    lassign [pin_centre_microns $driver] x0 y0
  } else {
    lassign [pin_centre_microns [lindex [[lindex [$net getBTerms] 0] getBPins] 0]] x0 y0
  }
  set length 0.0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [pin_centre_microns $iterm] x y
      set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    }
  }
  return [expr {$length * $margin}]
}

# clk_smp as an H along the channel under the lanes: up from the port, along
# the channel to the middle of the four pins, and balanced branches to each
# lane pair and each lane's pin
proc build_sample_h {port_name lane_pin channel_y} {
  global trunk_buffers trunk_route
  set trunk_buffers {}
  set trunk_route {}
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]

  # take the lane pins off the port, west to east
  set pins {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne $lane_pin} {
      error "tree: $port_name also feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [pin_centre_microns $iterm] x y
    lappend pins [list $x $y $iterm]
    $iterm disconnect
  }
  set pins [lsort -real -index 0 $pins]
  if {[llength $pins] != 4} {
    error "tree: $port_name feeds [llength $pins] lane pins, expected four"
  }

  lassign [pin_centre_microns [lindex [$port getBPins] 0]] port_x port_y
  set west_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set east_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
  set centre_x [expr {($west_x + $east_x) / 2}]
  set centre [trunk_run smp_trunk $port_net [list [list $port_x $port_y] \
    [list $port_x $channel_y] [list $centre_x $channel_y]]]

  foreach side {west east} pair_x [list $west_x $east_x] pair {{0 1} {2 3}} {
    set branch [trunk_run smp_branch_$side $centre [list [list $centre_x $channel_y] [list $pair_x $channel_y]]]
    foreach index $pair {
      lassign [lindex $pins $index] x y iterm
      set leaf [trunk_run smp_leaf_$index $branch [list [list $pair_x $channel_y] [list $x $channel_y] [list $x $y]]]
      $iterm connect $leaf
    }
  }
  foreach item $trunk_buffers {
    [lindex $item 1] setDoNotTouch 1
  }
  puts "tree: $port_name H of [llength $trunk_buffers] buffers to [llength $pins] lane pins"
}

# Split the top's own branch into one tap a lane column and one for the
# group of east units, fed along the logic channel from the branch's buffer,
# so that no tree below spans more than a column. Returns {name net} of each
# tap.
proc build_top_taps {net lanes group} {
  global trunk_buffers trunk_route
  set trunk_buffers {}
  set trunk_route {}
  set driver [net_driver_iterm $net]
  lassign [pin_centre_microns $driver] centre_x channel_y

  # take the registers off the branch, by their group or the column they stand in
  set edges [lrange [lsort -real [lmap lane $lanes {microns [[$lane getBBox] xMin]}]] 1 end]
  set columns [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_centre_microns $iterm] x y
    set member [[$iterm getInst] getGroup]
    if {$member ne "NULL" && [$member getName] eq $group} {
      set column $group
    } else {
      set column 0
      foreach edge $edges {
        if {$x >= $edge} {
          incr column
        }
      }
    }
    dict lappend columns $column [list $x $iterm]
    $iterm disconnect
  }
  if {![dict exists $columns $group] || [dict size $columns] < 2} {
    error "tree: the top's registers fall into [dict size $columns] taps, expected the lane columns and $group"
  }

  # a tap at the middle of each column's registers
  set taps [dict create]
  dict for {column items} $columns {
    set xs [lmap item $items {lindex $item 0}]
    dict set taps $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }

  # branches to the west and east halves, and on to each tap
  set nets {}
  # leave out a column that holds none of the registers
  foreach side {west east} members [list {0 1} [list 2 3 $group]] {
    set members [lmap column $members {expr {[dict exists $taps $column] ? $column : [continue]}}]
    if {[llength $members] == 0} {
      continue
    }
    set branch_x [expr {[tcl::mathop::+ {*}[lmap column $members {dict get $taps $column}]] / [llength $members]}]
    set branch [trunk_run top_branch_$side $net [list [list $centre_x $channel_y] [list $branch_x $channel_y]]]
    foreach column $members {
      set x [dict get $taps $column]
      set tap [trunk_run top_tap_$column $branch [list [list $branch_x $channel_y] [list $x $channel_y]]]
      foreach item [dict get $columns $column] {
        [lindex $item 1] connect $tap
      }
      lappend nets top_$column $tap
    }
  }
  foreach item $trunk_buffers {
    [lindex $item 1] setDoNotTouch 1
  }
  puts "tree: top branch split into [dict size $taps] taps under [llength $trunk_buffers] buffers"
  return $nets
}

# Clock tree delay inside a block, {min max} of its clock pin's rising tree
# paths in a Liberty view, at the slew that reaches the pin
proc block_tree_latency {lib_file pin slew} {
  set channel [open $lib_file]
  set template ""
  set templates [dict create]
  set in_pin 0
  set kind ""
  set found [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {lu_table_template\s*\(\s*(\S+?)\s*\)} $line match template]} {
      continue
    } elseif {$template ne "" && [regexp {index_1\s*\(\s*"([^"]+)"} $line match axis]} {
      dict set templates $template [split $axis ,]
      set template ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line match name]} {
      set in_pin [expr {$name eq $pin}]
      set kind ""
    } elseif {$in_pin && [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line match type]} {
      set kind $type
    } elseif {$in_pin && $kind ne "" && [regexp {cell_rise\s*\(\s*(\S+?)\s*\)} $line match table]} {
      set axis [expr {[dict exists $templates $table] ? [dict get $templates $table] : {0}}]
    } elseif {$in_pin && $kind ne "" && [regexp {values\s*\(\s*"([^"]+)"} $line match values]} {
      dict set found $kind [interpolate $axis [split $values ,] $slew]
      set kind ""
    }
  }
  close $channel
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "tree: $lib_file gives no clock tree paths for $pin"
  }
  return [list [dict get $found min] [dict get $found max]]
}

proc interpolate {axis values at} {
  if {[llength $axis] == 1 || $at <= [lindex $axis 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $axis] - 1 && $at > [lindex $axis $index]} {incr index} {}
  set x0 [lindex $axis $index-1]
  set x1 [lindex $axis $index]
  set y0 [lindex $values $index-1]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Register clock pins below a net, through the buffers of its tree
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      # through the gates that synthesis made of register enables, on to
      # the registers behind them
      if {[$master isSequential] && [$master getName] ne $::platform(clock_gate)} {
        lappend registers $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Delay a branch, one legalized cell at a time, until the mean arrival at
# its registers is within half a cell of the target. The first cell can gain
# nothing, since it takes the wire off the driver.
proc balance_branch {name net target} {
  global tree
  set registers [tree_registers $net]
  set driver [net_driver_iterm $net]
  lassign [pin_centre_microns $driver] x y
  set held [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  set arrival [mean_arrival $registers]
  set start $arrival
  set step 0.0
  set count 0
  while {$target - $arrival > max($step / 2, $tree(balance_tolerance))} {
    if {$count >= $tree(max_delay_cells)} {
      error "tree: $name needs over $tree(max_delay_cells) delay cells to reach [format %.3f $target] ns"
    }
    insert_buffer -buffer_cell $tree(delay_cell) -net [$net getName] -location [list $x $y] \
      -buffer_name ${name}_delay_buf -net_name ${name}_delay
    incr count
    detailed_placement -max_displacement $::place(max_displacement)
    estimate_parasitics -placement
    set step [expr {[mean_arrival $registers] - $arrival}]
    set arrival [expr {$arrival + $step}]
    if {$count >= 3 && $arrival - $start < 0.001} {
      error "tree: delay cells on $name gain nothing"
    }
  }

  # keep the chain from repairs
  [$driver getInst] setDoNotTouch $held
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "tree: %-10s %4d registers  %.3f ns -> %.3f ns with %d delay cells, target %.3f ns" \
    $name [llength $registers] $start $arrival $count $target]
  return [list $name [llength $registers] $start $arrival $count]
}

# Keep every cell of the clock networks below a net from repairs
proc hold_clock_cells {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]
        || ([$master isSequential] && [$master getName] ne $::platform(clock_gate))} {
        continue
      }
      $inst setDoNotTouch 1
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}
