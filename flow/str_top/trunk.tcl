# clk_core trunk

# the router's own commands stand in the tools folder
source [file join [file dirname $::env(FLOW_ROOT)] tools layout_hooks.tcl]

# Buffer at a site, driven by a net; returns the net it drives, named apart
# from the buffer so that the netlist can declare both
proc trunk_buffer {name x y input} {
  global trunk trunk_buffers
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk(buffer)] $name]
  place_on_row $inst $x $y

  # step aside from a trunk buffer already on the site, since branches run
  # back along the trunk's own row
  set width [microns [[$inst getMaster] getWidth]]
  while {[trunk_overlap $inst]} {
    set x [expr {$x + $width}]
    place_on_row $inst $x $y
  }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  hook_net_layers [list [$output getName]] $trunk(layers)
  lappend trunk_buffers [list $name $inst]
  return $output
}

proc trunk_overlap {inst} {
  global trunk_buffers
  set box [$inst getBBox]
  foreach item $trunk_buffers {
    set other [[lindex $item 1] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
      && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Run along a path of points with a buffer at each spacing and at its end
proc trunk_run {name input points} {
  global trunk trunk_route
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend trunk_route [list $name $from $to $length]
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / $trunk(spacing))))}]
  set stops {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend stops [expr {$total * $step / $count}]
  }

  set net $input
  set count 0
  foreach stop $stops {
    lassign [point_along $points $stop] x y
    set net [trunk_buffer ${name}_$count $x $y $net]
    incr count
  }
  return $net
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $to eq [lindex $points end]} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

proc pin_centre_microns {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Build the trunk from the west pin along the channel above the lanes, then
# as a balanced tree to each lane's clk_core pin and reorder gate
proc build_trunk {lanes lane_x channel_y gate_y logic_y} {
  global trunk pins platform trunk_buffers trunk_route
  set trunk_buffers {}
  set trunk_route {}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [microns [$die xMax]]
  set channel_x [expr {$::floorplan(channel) / 2}]

  # take every load off the clock port
  set port [$block findBTerm $pins(clock_west)]
  set port_net [$port getNet]
  set lane_pins {}
  set gates {}
  set others {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set lane_pins [$inst getName] $iterm
    } elseif {[[$inst getMaster] getName] eq $platform(clock_gate) && [string match $trunk(gate) [plain_name $inst]]} {
      regexp {reorder(\d+)} [plain_name $inst] match index
      dict set gates $index $iterm
    } else {
      lappend others $iterm
    }
  }
  foreach iterm [concat [dict values $lane_pins] [dict values $gates] $others] {
    $iterm disconnect
  }
  if {[dict size $lane_pins] != 4 || [dict size $gates] != 4} {
    error "trunk: [dict size $lane_pins] lane pins and [dict size $gates] reorder gates on $pins(clock_west), expected four each"
  }

  # west channel up to the channel above the lanes, then to the middle
  lassign [pin_centre_microns [lindex [$port getBPins] 0]] port_x port_y
  set centre_x [expr {$die_width / 2}]
  set centre [trunk_run trunk $port_net [list [list $channel_x $port_y] \
    [list $channel_x $channel_y] [list $centre_x $channel_y]]]

  # balanced branches to the lane pairs and on to each lane
  set leaves {}
  foreach side {west east} pair {{0 1} {2 3}} {
    set lane_a [lindex $lanes [lindex $pair 0]]
    set lane_b [lindex $lanes [lindex $pair 1]]
    set x_a [lindex [pin_centre_microns [dict get $lane_pins [$lane_a getName]]] 0]
    set x_b [lindex [pin_centre_microns [dict get $lane_pins [$lane_b getName]]] 0]
    set pair_x [expr {($x_a + $x_b) / 2}]
    set branch [trunk_run branch_$side $centre [list [list $centre_x $channel_y] [list $pair_x $channel_y]]]
    foreach index $pair x [list $x_a $x_b] {
      set lane [lindex $lanes $index]
      set leaf [trunk_run leaf_$index $branch [list [list $pair_x $channel_y] [list $x $channel_y]]]
      [dict get $lane_pins [$lane getName]] connect $leaf

      # reorder gate beside the lane's bank pair, on the leaf of its lane
      set gate_pin [dict get $gates $index]
      place_on_row [$gate_pin getInst] [expr {$x + 8}] $gate_y
      $gate_pin connect $leaf
      lappend trunk_route [list gate_$index [list $x $channel_y] [list [expr {$x + 8}] $gate_y] \
        [expr {8 + abs($gate_y - $channel_y)}]]
      lappend leaves $index $lane [$gate_pin getInst]
    }
  }

  # the top's own registers on a branch of their own into the logic channel
  set logic [trunk_run top_logic $centre [list [list $centre_x $channel_y] [list $centre_x $logic_y]]]
  foreach iterm $others {
    $iterm connect $logic
  }
  puts "trunk: [llength $trunk_buffers] buffers, [llength $others] top loads on their own branch"
  return [list leaves $leaves top_loads [llength $others]]
}

# Planned arrival at each gate at the slow corner, with placement wires and
# no OCV, written as a table
proc write_trunk_plan {plan file} {
  global trunk trunk_buffers trunk_route pins
  # estimate wires on the layers that placement and routing will use
  set_routing_layers -signal $::route(layers)
  hook_net_layers [get_full_name [get_nets -of_objects [get_ports $pins(clock_west)]]] $trunk(layers)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -placement

  # lane gate sites from the lane's floorplan; a fifth field, where the lane
  # gives one, is the delay from the lane's pin to the gate
  set sites [open [file join [flow_env FLOW_LANE] reports clock_sites.rpt]]
  set lane_gates {}
  while {[gets $sites line] >= 0} {
    if {[lindex $line 0] eq "gate"} {
      lappend lane_gates [lindex $line 1] [lindex $line 2] [lindex $line 3] \
        [expr {[llength $line] > 4 ? [lindex $line 4] : 0.0}]
    }
  }
  close $sites

  set gate_rows {}
  set arrivals {}
  foreach {index lane gate} [dict get $plan leaves] {
    set lane_pin [$lane findITerm $trunk(lane_pin)]
    set arrival [get_property [get_pins [$lane getName]/$trunk(lane_pin)] arrival_max_rise]
    lassign [$lane getLocation] lane_x lane_y
    foreach {name x y delay} $lane_gates {
      lappend gate_rows [list "[plain_name $lane]/[string map {.u_cell {}} $name]" \
        [expr {[microns $lane_x] + $x}] [expr {[microns $lane_y] + $y}] leaf_${index} [expr {$arrival + $delay}]]
      lappend arrivals [expr {$arrival + $delay}]
    }
    set box [$gate getBBox]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    lappend gate_rows [list [string map {.u_cell {}} [plain_name $gate]] [microns [$box xMin]] [microns [$box yMin]] \
      leaf_${index} $gate_arrival]
    lappend arrivals $gate_arrival
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set channel [open $file w]
  puts $channel "clk_core trunk plan"
  puts $channel "==================="
  puts $channel ""
  puts $channel "The top floorplan (\`\`flow/str_top/floorplan.tcl\`\` with \`\`flow/str_top/trunk.tcl\`\`)"
  puts $channel "builds the trunk and writes this page, and \`\`make clock-plan\`\` copies it into doc/."
  puts $channel "Arrivals are at the slow corner with wires estimated from placement and no OCV,"
  puts $channel "counted from the \`\`$pins(clock_west)\`\` pin. A lane's two gates stand within 30 um of"
  puts $channel "its \`\`clk_core\`\` pin and are listed with the arrival at that pin, plus the delay from"
  puts $channel "the pin to the gate where the lane's clock sites give one."
  puts $channel ""
  puts $channel [format "Planned arrival at the twelve gates: mean %.3f ns, spread %.3f ns." $mean $spread]
  puts $channel ""
  puts $channel "Route"
  puts $channel "-----"
  puts $channel ""
  set rows {}
  foreach segment $trunk_route {
    lassign $segment name from to length
    lappend rows [list $name [format "%.1f, %.1f" {*}$from] [format "%.1f, %.1f" {*}$to] [format %.1f $length]]
  }
  write_rst_table $channel {segment "from (um)" "to (um)" "length (um)"} $rows
  puts $channel "Buffers"
  puts $channel "-------"
  puts $channel ""
  set rows {}
  foreach item $trunk_buffers {
    lassign $item name inst
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins $name/A] arrival_max_rise]
    lappend rows [list $name [[$inst getMaster] getName] [format "%.2f, %.2f" [microns $x] [microns $y]] [format %.3f $arrival]]
  }
  write_rst_table $channel {buffer cell "site (um)" "arrival at input (ns)"} $rows
  puts $channel "Gates"
  puts $channel "-----"
  puts $channel ""
  set rows {}
  foreach row $gate_rows {
    lassign $row name x y leaf arrival
    lappend rows [list $name [format "%.2f, %.2f" $x $y] $leaf [format %.3f $arrival]]
  }
  write_rst_table $channel {gate "site (um)" "fed from" "planned arrival (ns)"} $rows
  close $channel

  set_timing_derate -early [lindex $::timing(derate) 0]
  set_timing_derate -late [lindex $::timing(derate) 1]
  puts [format "trunk: planned arrival at the gates %.3f ns mean, %.3f ns spread" $mean $spread]
}

proc write_rst_table {channel header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  puts $channel [join [lmap cell $header width $widths {format %-${width}s $cell}] "  "]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]]
  }
  puts $channel $rule
  puts $channel ""
}
