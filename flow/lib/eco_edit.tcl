# Functional ECO edits

source [file join [file dirname [info script]] eco_route.tcl]

set eco(cells) {}
set eco(nets) [dict create]
set eco(sweep) {}
set eco(count) 0

# Size the new cells with a margin, since sign-off extracts the slow
# corner's wires with more capacitance than the flow's rules give, and the
# cones come from synthesis at the smallest sizes
set eco(setup_margin) 0.6
set eco(hold_margin) 0.05

proc eco_block {} {
  return [ord::get_db_block]
}

# Database names escape the brackets of flattened names
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[eco_block] findInst [eco_escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[eco_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  global eco
  dict set eco(nets) [$net getName] 1
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [eco_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  eco_touch $net
  return $net
}

# Net of a reference: {net NAME}, made if missing, or {pin INST PIN}
proc eco_net {reference} {
  global eco
  lassign $reference kind name pin
  if {$kind eq "net"} {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
      set net [eco_new_net $name]
    }
    return $net
  }
  set iterm [[eco_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    incr eco(count)
    set net [eco_new_net eco1_out_$eco(count)]
    $iterm connect $net
  }
  return $net
}

proc eco_create {name master_name} {
  global eco
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [eco_block] $master [eco_escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend eco(cells) $inst
  return $inst
}

proc eco_cell {name master} {
  eco_create $name $master
}

proc eco_connect {inst pin reference} {
  set net [eco_net $reference]
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst"
  }
  $iterm connect $net
  eco_touch $net
}

# Move a pin of a kept cell to a new net, and sweep what drove it
proc eco_reconnect {inst pin reference} {
  global eco
  set iterm [[eco_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    eco_touch $old
    lappend eco(sweep) $old
  }
  set net [eco_net $reference]
  $iterm connect $net
  eco_touch $net
}

# New registers are scan flops of the same drive
proc eco_register {name master} {
  set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
  eco_create $name $scan_master
}

# Enable gate of the first kind above a register's clock pin
proc eco_gate_above {inst} {
  global platform
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] getName] eq $platform(clock_gate)} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "eco: no enable gate above [$inst getName]"
}

# Driver of a net, or ""
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# First clock gate above a clock net, through buffers
proc eco_gate_over {net} {
  global platform
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq $platform(clock_gate)} {
      return $driver
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Cells that a gate clocks, through the buffer beside it
proc eco_gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend loads $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
  }
  return $loads
}

# Leaf nearest the anchor register among those that clock enable gates of
# the anchor's module below the same regional gate and have room for a load
proc eco_gate_leaf {anchor_gate anchor prefix} {
  global platform
  set anchor_leaf [[$anchor_gate findITerm CLK] getNet]
  set regional [eco_gate_over $anchor_leaf]
  lassign [$anchor getLocation] anchor_x anchor_y
  set best ""
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] getName] ne $platform(clock_gate) || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [llength [$leaf getITerms]] > 7 || [eco_gate_over $leaf] ne $regional} {
      continue
    }
    set serves 0
    foreach load [eco_gate_loads $inst] {
      if {[string match "$prefix*" [$load getName]]} {
        set serves 1
        break
      }
    }
    if {!$serves} {
      continue
    }
    set driver [eco_driver $leaf]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return $anchor_leaf
  }
  return $best
}

# New enable gate on the leaf that clocks the anchor's own gate, with a
# buffer beside it as every enable gate has
proc eco_gate {name master anchor members} {
  global eco
  set anchor_gate [eco_gate_above [eco_inst $anchor]]
  set gate [eco_create $name $master]
  set leaf [eco_gate_leaf $anchor_gate [eco_inst $anchor] [string range $anchor 0 [string last . $anchor]]]
  [$gate findITerm CLK] connect $leaf
  eco_touch $leaf
  [$gate findITerm SCE] connect [[$anchor_gate findITerm SCE] getNet]
  eco_touch [[$anchor_gate findITerm SCE] getNet]
  set gated [eco_new_net ${name}_clk]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  set buffer [eco_create ${name}_buf sg13g2_buf_4]
  set eco(beside,[$buffer getName]) $gate
  set eco(group,[$gate getName]) [lmap member $members {eco_inst $member}]
  [$buffer findITerm A] connect $gated
  set leaf [eco_new_net ${name}_buf_clk]
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  foreach member $members {
    [[eco_inst $member] findITerm CLK] connect $leaf
  }
}

# Stitch new registers into the anchor's chain, right after it
proc eco_scan_insert {anchor members} {
  global eco
  set anchor_inst [eco_inst $anchor]
  set previous [[$anchor_inst findITerm Q] getNet]
  set scan_enable [[$anchor_inst findITerm SCE] getNet]
  set next ""
  foreach iterm [$previous getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "eco: the chain does not continue from $anchor through its output net"
  }
  eco_touch $previous
  $next disconnect

  # Delay the shift into the new registers, which are clocked later than
  # the anchor through their own enable gates and buffers
  set delay [eco_create eco1_scan_delay sg13g2_dlygate4sd3_1]
  [$delay findITerm A] connect $previous
  set previous [eco_new_net eco1_scan_delay_out]
  [$delay findITerm X] connect $previous
  foreach member $members {
    set inst [eco_inst $member]
    set eco(anchor,[$inst getName]) $anchor_inst
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [eco_net [list pin $member Q]]
  }
  $next connect $previous
  eco_touch $previous
  eco_touch $scan_enable
}

# Remove the logic that drives nothing any more
proc eco_sweep {} {
  global eco
  set removed {}
  set queue [lmap net $eco(sweep) {$net getName}]
  while {[llength $queue] > 0} {
    set net [[eco_block] findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential]} {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs > 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        eco_touch $input
        lappend queue [$input getName]
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    dict unset eco(nets) [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}

# Centre of cells, once all are placed
proc eco_centre {insts placed} {
  set xs {}
  set ys {}
  foreach inst $insts {
    if {![dict exists $placed [$inst getName]]} {
      return {}
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Centre of the placed cells on a new cell's nets
proc eco_target {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Place the new cells beside their neighbours. Fillers near each are taken
# out to make room, every other cell is locked, and only the new cells are
# legalized.
proc eco_place {fill_pattern window max_displacement} {
  global eco
  set block [eco_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      dict set placed [$inst getName] 1
    }
  }
  set pending $eco(cells)
  for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
    set later {}
    foreach inst $pending {
      set name [$inst getName]
      if {[info exists eco(anchor,$name)]} {
        set target [$eco(anchor,$name) getLocation]
      } elseif {[info exists eco(group,$name)]} {
        set target [eco_centre $eco(group,$name) $placed]
      } elseif {[info exists eco(beside,$name)]} {
        set target [eco_centre [list $eco(beside,$name)] $placed]
      } else {
        set target [eco_target $inst $placed]
      }
      if {$target eq {}} {
        lappend later $inst
        continue
      }
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    set pending $later
  }
  if {[llength $pending] > 0} {
    error "eco: [llength $pending] new cells have no placed neighbour"
  }

  # take out the fillers around each new cell
  set rows [dict create]
  foreach filler [$block getInsts] {
    if {[string match $fill_pattern [[$filler getMaster] getName]]} {
      set bbox [$filler getBBox]
      dict lappend rows [$bbox yMin] [list [$bbox xMin] [$bbox xMax] $filler]
    }
  }
  set reach [dbu $window]
  set removed {}
  foreach inst $eco(cells) {
    lassign [$inst getLocation] x y
    dict for {row fillers} $rows {
      if {abs($row - $y) > $reach} {
        continue
      }
      set kept {}
      foreach entry $fillers {
        lassign $entry left right filler
        if {$right > $x - $reach && $left < $x + $reach} {
          lappend removed [$filler getName]
          odb::dbInst_destroy $filler
        } else {
          lappend kept $entry
        }
      }
      dict set rows $row $kept
    }
  }

  eco_legalize $max_displacement
  return $removed
}

# Lock every kept cell, legalize the new ones, and restore the status
proc eco_legalize {max_displacement} {
  global eco
  set block [eco_block]
  set status [dict create]
  set new_names [dict create]
  foreach inst $eco(cells) {
    dict set new_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
      continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
}

# Size the new cells for timing, and pad their hold. Every kept cell and net
# is held and no cell moves, so that the repair can only change what the ECO
# added.
proc eco_repair {setup_margin hold_margin max_displacement} {
  global eco
  set block [eco_block]
  set new_cells [dict create]
  foreach inst $eco(cells) {
    dict set new_cells [$inst getName] 1
  }
  set new_nets [dict create]
  foreach inst $eco(cells) {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        dict set new_nets [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  estimate_parasitics -placement
  repair_timing -setup -sequence size -skip_last_gasp -setup_margin $setup_margin
  repair_timing -hold -skip_last_gasp -hold_margin $hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }

  # take in the cells that the repair added, and route all their nets
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend eco(cells) $inst
    }
  }
  foreach inst $eco(cells) {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        eco_touch [$iterm getNet]
      }
    }
  }
  eco_legalize $max_displacement
}

# Kept cells and where they stand
proc eco_locations {} {
  set locations [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set locations [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $locations
}

# Cells of the start that are gone, moved or resized
proc eco_compare {start} {
  set block [eco_block]
  set gone {}
  set moved {}
  set resized {}
  dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend gone $name
      continue
    }
    lassign $place master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  return [list $gone $moved $resized]
}

# One ECO round on a loaded routed database: the edits, placement of the
# new cells, routing of the touched nets and the fill, with a report of
# what changed against the start
proc eco_round {edits layers adjustments fill_cells diode antenna_margin} {
  global eco
  set block [eco_block]
  set start [eco_locations]
  puts "flow: eco start [dict size $start] cells, [llength [$block getNets]] nets"

  set_routing_layers -signal $layers
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # copy the patch's cones and sweep the logic they replace
  uplevel #0 [list source $edits]
  set swept [eco_sweep]
  puts "flow: eco added [llength $eco(cells)] cells and swept [llength $swept]"

  # place the new cells between the kept ones, and size them
  set fillers [eco_place sg13g2_fill_* 40 100]
  puts "flow: eco took out [llength $fillers] fillers"
  set count [llength $eco(cells)]
  eco_repair $eco(setup_margin) $eco(hold_margin) 100
  puts "flow: eco repair added [expr {[llength $eco(cells)] - $count}] cells"

  # route the touched nets again and mend their antennas
  set rerouted [eco_route_touched [dict keys $eco(nets)] eco1 $diode $antenna_margin]

  # fill the freed rows again
  filler_placement $fill_cells
  global_connect
  check_placement

  # compare with the start
  lassign [eco_compare $start] gone moved resized
  set report [open [report_file eco1_cells.rpt] w]
  puts $report "added [llength $eco(cells)]"
  foreach inst $eco(cells) {
    puts $report "  added [$inst getName] [[$inst getMaster] getName]"
  }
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
  puts "flow: eco cells added [llength $eco(cells)], removed [llength $gone], moved [llength $moved], resized [llength $resized], nets rerouted $rerouted"
}
