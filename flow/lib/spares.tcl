# Spare cells

# Every spare cell and net takes this prefix, so that a later metal-only
# change can list them
set spares(prefix) spare_

# cell mix of the two kinds of cluster: role, cell, count
set spares(logic_mix) {
  mux  sg13g2_mux2_1   2
  nand sg13g2_nand2_1  3
  nor  sg13g2_nor2_1   3
  inv  sg13g2_inv_1    2
  xor  sg13g2_xor2_1   1
  aoi  sg13g2_a21oi_1  1
  buf  sg13g2_buf_4    1
}
set spares(register_mix) {
  mux  sg13g2_mux2_1   4
  and  sg13g2_and2_1   2
  or   sg13g2_or2_1    2
  inv  sg13g2_inv_1    4
}
set spares(flop)        sg13g2_sdfrbpq_1
set spares(flops)       4
set spares(gate_buffer) sg13g2_buf_4
set spares(tree_buffer) sg13g2_buf_2
set spares(scan_delay)  sg13g2_dlygate4sd3_1
set spares(tie)         sg13g2_tielo
set spares(tie_loads)   8
set spares(fanout)      8

# Cells that are not logic: macros, fill, ties, diodes, clock gates, and the
# buffers, inverters and delay cells of trees and repeaters
proc spare_skipped {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(fill|decap|tie|antenna|buf|inv|dly|slgcp|lgcp)} [[$inst getMaster] getName]]
}

# Logic cells of the level and where they stand
proc spare_logic_points {} {
  set points {}
  foreach inst [[eco_block] getInsts] {
    if {[spare_skipped $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $points
}

# Logic cluster sites: the centre of the logic cells in each cell of a grid
# over the area, for grid cells that hold at least min_cells of them
proc spare_logic_sites {area pitch_x pitch_y min_cells} {
  lassign [lmap value $area {dbu $value}] left bottom right top
  set columns [expr {max(1, round(double($right - $left) / [dbu $pitch_x]))}]
  set rows [expr {max(1, round(double($top - $bottom) / [dbu $pitch_y]))}]
  set width [expr {double($right - $left) / $columns}]
  set height [expr {double($top - $bottom) / $rows}]
  set sums [dict create]
  foreach {x y} [spare_logic_points] {
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
      continue
    }
    set key [list [expr {int(($x - $left) / $width)}] [expr {int(($y - $bottom) / $height)}]]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count sum_x sum_y
    } else {
      lassign {0 0 0} count sum_x sum_y
    }
    dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set sites {}
  foreach key [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $key] count sum_x sum_y
    if {$count >= $min_cells} {
      lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  puts [format "spares: %d of %d grid cells of %.0f x %.0f um hold %d logic cells or more" \
    [llength $sites] [expr {$columns * $rows}] [microns $width] [microns $height] $min_cells]
  return $sites
}

# Add a site at the logic cell farthest from every site, until none is
# farther than the limit or the sites reach their most
proc spare_fill_gaps {sites area limit {most 1000}} {
  lassign [lmap value $area {dbu $value}] left bottom right top
  set points {}
  foreach {x y} [spare_logic_points] {
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      lappend points [list $x $y]
    }
  }
  set added 0
  while {1} {
    set worst 0
    foreach point $points {
      set nearest ""
      foreach site $sites {
        set distance [spare_distance $point $site]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set farthest $point
      }
    }
    if {$worst <= [dbu $limit] || [llength $sites] >= $most} {
      break
    }
    lappend sites $farthest
    incr added
  }
  puts [format "spares: %d sites added where logic was more than %.0f um from a site, %.0f um at most now" \
    $added $limit [microns $worst]]
  return $sites
}

# Registers of a unit, by instance prefix
proc spare_unit_registers {prefix} {
  set registers {}
  foreach inst [[eco_block] getInsts] {
    if {[string match "$prefix*" [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm RESET_B] ne "NULL"} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "spares: no registers under $prefix"
  }
  return $registers
}

# Register cluster sites: two means of the unit's registers, split first at
# their median along the longer side
proc spare_register_sites {registers count} {
  set points [lmap inst $registers {$inst getLocation}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $sorted [expr {$part * [llength $sorted] / $count}] [expr {($part + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [spare_mean $slice]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      set best 0
      set best_distance ""
      for {set part 0} {$part < $count} {incr part} {
        set distance [spare_distance $point [lindex $centres $part]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $part
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres [lmap group $groups {spare_mean $group}]
  }
  return $centres
}

proc spare_mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New spare cell at a site
proc spare_cell {name master site} {
  set inst [eco_create $name $master]
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells of a mix, named by role
proc spare_mix {cluster mix site} {
  global spares
  set insts {}
  foreach {role master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend insts [spare_cell $spares(prefix)${cluster}_$role$index $master $site]
    }
  }
  return $insts
}

# Tie the open inputs of the cells to tie-low cells of the cluster
proc spare_tie {cluster insts site} {
  global spares
  set inputs {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend inputs $iterm
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spares(tie_loads)} {
    set tie [spare_cell $spares(prefix)${cluster}_tie$ties $spares(tie) $site]
    set net [eco_new_net $spares(prefix)${cluster}_low$ties]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $spares(tie_loads) - 1}]] {
      $iterm connect $net
    }
    incr ties
  }
  return $ties
}

# A logic cluster of tied gates
proc spare_logic_cluster {index site} {
  global spares
  set cluster [format l%02d $index]
  set insts [spare_mix $cluster $spares(logic_mix) $site]
  spare_tie $cluster $insts $site
  return [llength $insts]
}

proc spare_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Nearest net to a site among candidates, by the place of its driver
proc spare_nearest_net {nets site room} {
  global spares
  set best ""
  foreach net $nets {
    if {[spare_loads $net] > $spares(fanout) - $room} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set distance [spare_distance [$driver getLocation] $site]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Leaves of the unit's own clock branch: the nets that clock the enable gates
# of its registers below the regional gate that most of them hang on
proc spare_clock_leaves {registers} {
  global platform
  set gates [dict create]
  foreach inst $registers {
    set gate [eco_gate_over [[$inst findITerm CLK] getNet]]
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    }
  }
  set regionals [dict create]
  set leaves {}
  dict for {name gate} $gates {
    set leaf [[$gate findITerm CLK] getNet]
    set regional [eco_gate_over $leaf]
    set regional_name [expr {$regional eq "" ? "root" : [$regional getName]}]
    dict incr regionals $regional_name
    lappend leaves [list $leaf $regional_name]
  }
  set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $regionals]] 0]
  set own {}
  foreach entry $leaves {
    if {[lindex $entry 1] eq $branch} {
      lappend own [lindex $entry 0]
    }
  }
  return [list $branch $own]
}

# First driver above a net that is no buffer or inverter
proc spare_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Reset leaves of the unit: nets that a buffer drives into its registers,
# below the reset root that most of them share. Registers without a reset
# hang on buffered tie cells, which are left out.
proc spare_reset_leaves {registers} {
  set roots [dict create]
  set nets [dict create]
  foreach inst $registers {
    set net [[$inst findITerm RESET_B] getNet]
    set root [spare_root $net]
    if {$root eq ""} {
      continue
    }
    dict incr roots [$root getName]
    set driver [eco_driver $net]
    if {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
      dict set nets [$net getName] [list $net [$root getName]]
    }
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $roots]] 0]
  set leaves {}
  dict for {name entry} $nets {
    if {[lindex $entry 1] eq $main} {
      lappend leaves [lindex $entry 0]
    }
  }
  return [list $main $leaves]
}

# Nets of the buffer tree below an input port that carry its own polarity,
# through buffers and inverter pairs
proc spare_port_tree {port} {
  set queue [list [list [[[eco_block] findBTerm $port] getNet] 0]]
  set nets {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf* $master]} {
        set next $inverted
      } elseif {[string match sg13g2_inv* $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $nets
}

# Chain link between two registers of the unit on one clock leaf, nearest
# the site: the first register and the scan input it feeds
proc spare_chain_link {registers site} {
  set members [dict create]
  foreach inst $registers {
    dict set members [$inst getName] 1
  }
  set best ""
  foreach inst $registers {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SCD" || ![dict exists $members [$next getName]] || [[$next findITerm CLK] getNet] ne $clock} {
        continue
      }
      set distance [expr {[spare_distance [$inst getLocation] $site] + [spare_distance [$next getLocation] $site]}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $inst $iterm]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spares: no chain link between two registers on one leaf"
  }
  return $best
}

# A register cluster of a unit: clocked spare flops behind a spare enable
# gate on the unit's own branch, on its own reset, stitched into its chain,
# with tied gates beside them
proc spare_register_cluster {unit index registers site scan_nets} {
  global spares platform
  set cluster r$unit$index
  set prefix $spares(prefix)${cluster}_

  # pick the nets to hang on
  lassign [spare_clock_leaves $registers] branch leaves
  set leaf [spare_nearest_net $leaves $site 1]
  lassign [spare_reset_leaves $registers] reset_root reset_leaves
  set reset [spare_nearest_net $reset_leaves $site 1]
  set scan_enable [spare_nearest_net $scan_nets $site 2]
  lassign [spare_chain_link $registers $site] before after
  foreach {what net} [list "clock leaf" $leaf "reset leaf" $reset "scan enable net" $scan_enable] {
    if {$net eq ""} {
      error "spares: $cluster has no $what with room"
    }
  }
  puts "spares: $cluster at [microns [lindex $site 0]] [microns [lindex $site 1]] um: clock [$leaf getName] under $branch, reset [$reset getName] below $reset_root, scan enable [$scan_enable getName], chain after [$before getName]"

  # enable gate and its buffer on the unit's clock leaf
  set gate [spare_cell ${prefix}gate $platform(clock_gate) $site]
  [$gate findITerm CLK] connect $leaf
  eco_touch $leaf
  [$gate findITerm SCE] connect $scan_enable
  eco_touch $scan_enable
  set gated [eco_new_net ${prefix}gclk]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  set gate_buffer [spare_cell ${prefix}gatebuf $spares(gate_buffer) $site]
  [$gate_buffer findITerm A] connect $gated
  set clock [eco_new_net ${prefix}clk]
  $clock setSigType CLOCK
  [$gate_buffer findITerm X] connect $clock

  # reset and scan enable buffers with free loads
  set reset_buffer [spare_cell ${prefix}rstbuf $spares(tree_buffer) $site]
  [$reset_buffer findITerm A] connect $reset
  eco_touch $reset
  set cluster_reset [eco_new_net ${prefix}rst]
  [$reset_buffer findITerm X] connect $cluster_reset
  set scan_buffer [spare_cell ${prefix}sebuf $spares(tree_buffer) $site]
  [$scan_buffer findITerm A] connect $scan_enable
  set cluster_scan [eco_new_net ${prefix}se]
  [$scan_buffer findITerm X] connect $cluster_scan

  # flops, stitched in after a delay cell, since their clock comes later
  # than that of the register ahead of them
  set chain [[$before findITerm Q] getNet]
  eco_touch $chain
  $after disconnect
  set delay [spare_cell ${prefix}scandelay $spares(scan_delay) $site]
  [$delay findITerm A] connect $chain
  set link [eco_new_net ${prefix}chain0]
  [$delay findITerm X] connect $link
  set flops {}
  for {set bit 0} {$bit < $spares(flops)} {incr bit} {
    set flop [spare_cell ${prefix}ff$bit $spares(flop) $site]
    lappend flops $flop
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect $cluster_reset
    [$flop findITerm SCE] connect $cluster_scan
    [$flop findITerm SCD] connect $link
    set link [eco_new_net ${prefix}chain[expr {$bit + 1}]]
    [$flop findITerm Q] connect $link
  }
  $after connect $link

  # The gate's enable comes from the first spare flop, which holds 0 from
  # reset on in functional mode: an enable tied to a constant stops the
  # clock in timing analysis in every mode, shift mode too, and leaves the
  # flops and the chain after them untimed
  [$gate findITerm GATE] connect [[[lindex $flops 0] findITerm Q] getNet]

  # tied gates, and ties for the flops' data
  set insts [concat $flops [spare_mix $cluster $spares(register_mix) $site]]
  spare_tie $cluster $insts $site
  return [expr {[llength $insts] + 5}]
}

# Metal2 that the start routing puts over each row, as x ranges with room
# for a via beside them, read from the start DEF
proc spare_metal2_map {def} {
  set rows {}
  foreach row [[eco_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set shapes {}
  set ::spare_metal1 {}
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {Metal1 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)} $line -> x0 y0 x1 y1]} {
      if {$x1 eq "*"} {
        set x1 $x0
      }
      if {$y1 eq "*"} {
        set y1 $y0
      }
      lappend ::spare_metal1 [list [expr {min($x0, $x1) - 400}] [expr {min($y0, $y1) - 400}] [expr {max($x0, $x1) + 400}] [expr {max($y0, $y1) + 400}]]
    } elseif {[regexp {Metal2 \( (\d+) (\d+) \) \( \* (\d+) \)} $line -> x y0 y1]} {
      lappend shapes $x $x [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]
    } elseif {[regexp {Metal2 \( (\d+) (\d+) \) \( (\d+) \* \)} $line -> x0 y x1]} {
      lappend shapes [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y $y
    } elseif {[regexp {Metal[12] \( (\d+) (\d+) \) Via[12]} $line -> x y]} {
      lappend shapes $x $x $y $y
    } elseif {[regexp {Metal2 \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y dx0 dy0 dx1 dy1]} {
      lappend shapes [expr {$x + $dx0}] [expr {$x + $dx1}] [expr {$y + $dy0}] [expr {$y + $dy1}]
    }
  }
  close $channel
  set margin 400
  set blocked [dict create]
  foreach {x0 x1 y0 y1} $shapes {
    foreach row $rows {
      lassign $row bottom top
      if {$y1 >= $bottom && $y0 <= $top} {
        dict lappend blocked $bottom [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
      }
    }
  }
  set buckets [dict create]
  dict for {bottom ranges} $blocked {
    set row [dict create]
    foreach range $ranges {
      lassign $range left right
      for {set bucket [expr {$left / 10000}]} {$bucket <= $right / 10000} {incr bucket} {
        dict lappend row $bucket $range
      }
    }
    dict set buckets $bottom $row
  }
  set blocked $buckets
  puts "spares: [expr {[llength $shapes] / 4}] Metal2 and [llength $::spare_metal1] Metal1 shapes of the start routing read"
  return $blocked
}

# Signal pins of a cell as x ranges from its origin
proc spare_pin_ranges {master} {
  global spare_pins
  set name [$master getName]
  if {![info exists spare_pins($name)]} {
    set ranges {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set xs {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend xs [$box xMin] [$box xMax]
        }
      }
      lappend ranges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set spare_pins($name) $ranges
  }
  return $spare_pins($name)
}

# Pins of a cell at x that find no free Metal2 column of 0.2 um above them
proc spare_blocked_pins {ranges x buckets} {
  set count 0
  foreach range $ranges {
    lassign $range left right
    set from [expr {$x + $left}]
    set to [expr {$x + $right}]
    set blocks {}
    for {set bucket [expr {$from / 10000}]} {$bucket <= $to / 10000} {incr bucket} {
      if {[dict exists $buckets $bucket]} {
        lappend blocks {*}[dict get $buckets $bucket]
      }
    }
    set free 0
    set cursor $from
    foreach block [lsort -integer -index 0 $blocks] {
      lassign $block block_left block_right
      if {$block_left > $to} {
        break
      }
      set free [expr {max($free, $block_left - $cursor)}]
      set cursor [expr {max($cursor, $block_right)}]
    }
    set free [expr {max($free, $to - $cursor)}]
    if {$free < 200} {
      incr count
    }
  }
  return $count
}

# Row segments at each height and what stands on them: cells other than
# fill, and placement blockages
proc spare_row_map {} {
  set rows [dict create]
  foreach row [[eco_block] getRows] {
    set box [$row getBBox]
    set bottom [$box yMin]
    if {![dict exists $rows $bottom]} {
      dict set rows $bottom [list {} {}]
    }
    lassign [dict get $rows $bottom] segments taken
    lappend segments [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    dict set rows $bottom [list $segments $taken]
  }
  set ::spare_first_row [tcl::mathfunc::min {*}[dict keys $rows]]
  foreach inst [[eco_block] getInsts] {
    if {[$inst isPlaced] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      spare_occupy rows [$inst getBBox] 0
    }
  }
  foreach blockage [[eco_block] getBlockages] {
    spare_occupy rows [$blockage getBBox] 0
  }
  dict for {bottom row} $rows {
    lassign $row segments taken
    dict set rows $bottom [list $segments [lsort -integer -index 0 $taken]]
  }
  return $rows
}

proc spare_occupy {rows_name box {sort 1}} {
  upvar $rows_name rows
  if {[llength $box] == 1} {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $box box_left box_bottom box_right box_top
  set first $::spare_first_row
  set height [dbu $::platform(row_height)]
  set low [expr {$first + max(0, ($box_bottom - $first) / $height - 1) * $height}]
  for {set bottom $low} {$bottom < $box_top} {incr bottom $height} {
    if {![dict exists $rows $bottom] || $bottom + $height <= $box_bottom} {
      continue
    }
    lassign [dict get $rows $bottom] segments taken
    lappend taken [list $box_left $box_right]
    if {$sort} {
      set taken [lsort -integer -index 0 $taken]
    }
    dict set rows $bottom [list $segments $taken]
  }
}

# Free places for a cell of a width within reach of a site, with their
# distance from it
proc spare_candidates {rows site reach width} {
  lassign $site site_x site_y
  set candidates {}
  dict for {bottom row} $rows {
    if {abs($bottom - $site_y) > $reach} {
      continue
    }
    lassign $row segments taken
    foreach segment $segments {
      lassign $segment left right orient step
      if {$right < $site_x - $reach || $left > $site_x + $reach} {
        continue
      }
      set gaps {}
      set cursor $left
      foreach range $taken {
        lassign $range from to
        if {$to <= $left || $from >= $right} {
          continue
        }
        if {$from > $cursor} {
          lappend gaps [list $cursor $from]
        }
        set cursor [expr {max($cursor, $to)}]
      }
      lappend gaps [list $cursor $right]
      foreach gap $gaps {
        lassign $gap from to
        set from [expr {$left + (($from - $left + $step - 1) / $step) * $step}]
        for {set x [expr {max($from, $left + (($site_x - $reach - $left) / $step) * $step)}]} \
            {$x + $width <= $to && $x <= $site_x + $reach} {incr x $step} {
          lappend candidates [list [expr {abs($x + $width / 2 - $site_x) + abs($bottom - $site_y)}] $x $bottom $orient]
        }
      }
    }
  }
  return $candidates
}

# Place the cells of a cluster near its site, each where its pins find free
# Metal2 columns, nearest first, looking farther where the area is full
proc spare_place_cluster {insts site window rows_name blocked} {
  upvar $rows_name rows
  set conflicts 0
  foreach inst $insts {
    set master [$inst getMaster]
    set candidates {}
    for {set reach [dbu $window]} {[llength $candidates] == 0 && $reach <= [dbu [expr {8 * $window}]]} {set reach [expr {2 * $reach}]} {
      set candidates [spare_candidates $rows $site $reach [$master getWidth]]
    }
    if {[llength $candidates] == 0} {
      error "spares: no room for [$inst getName] within [expr {8 * $window}] um"
    }
    set pins [spare_pin_ranges $master]
    set best ""
    set tried 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x bottom orient
      set cost [spare_blocked_pins $pins $x [expr {[dict exists $blocked $bottom] ? [dict get $blocked $bottom] : {}}]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $bottom $orient]
      }
      if {$cost == 0 || [incr tried] >= 400} {
        break
      }
    }
    lassign $best cost x bottom orient
    incr conflicts $cost
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus PLACED
    spare_occupy rows [$inst getBBox]
  }
  return $conflicts
}

# Take out the fillers under the new cells
proc spare_clear_under {} {
  global eco
  set boxes [dict create]
  foreach inst $eco(cells) {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed 0
  foreach filler [[eco_block] getInsts] {
    if {![string match sg13g2_fill* [[$filler getMaster] getName]]} {
      continue
    }
    set box [$filler getBBox]
    if {![dict exists $boxes [$box yMin]]} {
      continue
    }
    foreach range [dict get $boxes [$box yMin]] {
      lassign $range left right
      if {[$box xMax] > $left && [$box xMin] < $right} {
        odb::dbInst_destroy $filler
        incr removed
        break
      }
    }
  }
  return $removed
}

# Take out the fillers around each new cell
proc spare_clear_fill {window} {
  global eco
  set block [eco_block]
  set reach [dbu $window]
  set sites [dict create]
  foreach inst $eco(cells) {
    dict set sites [$inst getLocation] 1
  }
  set removed 0
  foreach filler [$block getInsts] {
    if {![string match sg13g2_fill* [[$filler getMaster] getName]]} {
      continue
    }
    set box [$filler getBBox]
    foreach site [dict keys $sites] {
      lassign $site x y
      if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
        odb::dbInst_destroy $filler
        incr removed
        break
      }
    }
  }
  return $removed
}

# Give cells and nets that a repair added the prefix of the cluster they
# serve
proc spare_rename_added {before} {
  global spares
  set renamed 0
  foreach inst [[eco_block] getInsts] {
    if {[dict exists $before [$inst getName]] || [string match "$spares(prefix)*" [$inst getName]]} {
      continue
    }
    set cluster ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp "^$spares(prefix)(\[a-z0-9\]+)_" [$net getName] -> cluster]} {
        break
      }
    }
    if {$cluster eq ""} {
      error "spares: added cell [$inst getName] serves no spare net"
    }
    set name $spares(prefix)${cluster}_fix$renamed
    $inst rename $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![string match "$spares(prefix)*" [$net getName]]} {
        $net rename ${name}_out
      }
    }
    incr renamed
  }
  return $renamed
}

# Place every cluster, each tie cell next to the cells it ties, and take
# out the fillers under them
proc spare_place_all {start_def window} {
  global eco spares
  set blocked [spare_metal2_map $start_def]
  set rows [spare_row_map]
  foreach wire $::spare_metal1 {
    spare_occupy rows $wire
  }
  set clusters [dict create]
  foreach inst $eco(cells) {
    regexp "^$spares(prefix)(\[a-z0-9\]+)_" [$inst getName] -> cluster
    dict lappend clusters $cluster $inst
  }
  set conflicts 0
  dict for {cluster insts} $clusters {
    set site [[lindex $insts 0] getLocation]
    set order {}
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne $spares(tie)} {
        continue
      }
      lappend order $inst
      foreach iterm [[[$inst findITerm L_LO] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ni $order} {
          lappend order $load
        }
      }
    }
    foreach inst $insts {
      if {$inst ni $order} {
        lappend order $inst
      }
    }
    set bottom_row ""
    incr conflicts [spare_place_cluster $order $site $window rows $blocked]
  }
  puts "spares: [dict size $clusters] clusters placed, $conflicts pins under start Metal2"
  return [spare_clear_under]
}

# Add the spares to a loaded routed database, place them between the kept
# cells, route their nets and fill again, with a report of what changed
proc spares_round {start_def logic_sites register_units layers adjustments fill_cells diode antenna_margin} {
  global eco spares
  set block [eco_block]
  set start [eco_locations]
  puts "spares: start [dict size $start] cells, [llength [$block getNets]] nets"

  set_routing_layers -signal $layers
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # logic clusters on their sites
  set index 0
  foreach site $logic_sites {
    spare_logic_cluster $index $site
    incr index
  }
  puts "spares: $index logic clusters, [llength $eco(cells)] cells"

  # register clusters beside their units
  set scan_nets [spare_port_tree scan_en]
  set count [llength $eco(cells)]
  foreach {unit prefix clusters} $register_units {
    set registers [spare_unit_registers $prefix]
    set index 0
    foreach site [spare_register_sites $registers $clusters] {
      spare_register_cluster $unit $index $registers $site $scan_nets
      incr index
    }
  }
  puts "spares: register clusters, [expr {[llength $eco(cells)] - $count}] cells"

  # place the spares between the kept cells, then size and pad them
  puts "spares: took out [spare_place_all $start_def 30] fillers"
  set placed [dict create]
  foreach inst $eco(cells) {
    dict set placed [$inst getName] [$inst getLocation]
  }
  eco_legalize 100
  set shifts {}
  foreach inst $eco(cells) {
    set shift [spare_distance [dict get $placed [$inst getName]] [$inst getLocation]]
    if {$shift > 0} {
      lappend shifts [list $shift [$inst getName] [dict get $placed [$inst getName]]]
    }
  }
  puts "spares: legalization moved [llength $shifts] spare cells"
  foreach shift [lrange [lsort -integer -decreasing -index 0 $shifts] 0 4] {
    lassign $shift distance name from
    puts [format "spares:   %s by %.2f um from %s" $name [microns $distance] [lmap value $from {microns $value}]]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  eco_repair $eco(setup_margin) $eco(hold_margin) 100
  puts "spares: repair added [spare_rename_added $before] cells"

  # route the touched nets again and mend their antennas, naming any diode
  # after the spares
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set rerouted [eco_route_touched [dict keys $eco(nets)] spares $diode $antenna_margin]
  puts "spares: antenna repair added [spare_rename_added $before] cells"

  # fill the freed rows again
  filler_placement $fill_cells
  global_connect
  check_placement

  # compare with the start, fill aside
  lassign [eco_compare $start] gone moved resized
  foreach kind {gone moved resized} {
    set kept {}
    foreach name [set $kind] {
      if {![string match sg13g2_fill* [lindex [dict get $start $name] 0]]} {
        lappend kept $name
      }
    }
    set $kind $kept
  }
  set added 0
  set report [open [report_file spares_cells.rpt] w]
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      puts $report "  added [$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  puts $report "added $added"
  puts $report "removed [llength $gone]"
  foreach name $gone {
    puts $report "  removed $name [lindex [dict get $start $name] 0]"
  }
  puts $report "moved [llength $moved]"
  foreach name $moved {
    puts $report "  moved $name"
  }
  puts $report "resized [llength $resized]"
  foreach name $resized {
    puts $report "  resized $name [lindex [dict get $start $name] 0]"
  }
  puts $report "rerouted $rerouted"
  close $report
  puts "spares: cells added $added, removed [llength $gone], moved [llength $moved], resized [llength $resized], nets rerouted $rerouted"
}
