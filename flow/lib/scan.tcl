# Scan replacement and stitching

# Swap every plain register for its scan twin, test enable on scan_en
proc scan_replace {scan_enable} {
  global platform
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach {plain twin} $platform(scan_twin) {
    set twin_master [$db findMaster $twin]
    foreach inst [insts_of_master $plain] {
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]

      # swap by re-creation, since the twin has two more pins
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $twin_master $name]
      foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
      }
      [$scan_inst findITerm SCE] connect $enable_net
      if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
      }
      incr swapped
    }
  }
  puts "scan: $swapped registers replaced by scan flops"

  # Synthesis ties the test enable of the gates that it makes of register
  # enables low: join each to scan_en, so that the registers behind it shift
  set joined 0
  foreach gate [insts_of_master $platform(clock_gate)] {
    set test_pin [$gate findITerm SCE]
    set net [$test_pin getNet]
    if {$net eq "NULL"} {
      error "scan: [$gate getName] has no test enable"
    }
    # the RTL's regional gates take scan_en already, maybe through buffers
    if {![is_constant $net]} {
      continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr joined
  }
  remove_idle_ties
  puts "scan: $joined clock gates' test enables joined to $scan_enable"
  return $swapped
}

proc is_scan_flop {inst} {
  global platform
  return [expr {[lsearch -exact [dict values $platform(scan_twin)] [[$inst getMaster] getName]] >= 0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a register's clock pin, through gates and buffers
proc clock_root {iterm} {
  global platform
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $platform(clock_gate)} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc is_first_stage {inst pattern} {
  return [string match $pattern [plain_name $inst]]
}

# Order registers along bands of the given height, alternating direction
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from the last register of its chain, in place of
# the constant that synthesis left on it
proc connect_scan_out {port net last} {
  global platform
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [net_driver $port_net]
  if {$driver ne ""} {
    if {![is_constant $port_net]} {
      error "scan: $port is driven by logic"
    }
    $driver disconnect
  }

  set name "scan_out_buffer_[regsub -all {\W} $port _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $platform(buffer)] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A net driven by a tie cell, directly or through buffers
proc is_constant {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
      return 1
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1 || ![[$inst getMaster] isCoreAutoPlaceable]} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc is_tie {inst} {
  return [string match *tie* [[$inst getMaster] getName]]
}

proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Remove ties, and buffers of constants, that drive nothing
proc remove_idle_ties {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set inputs [input_pins $inst]
      if {![is_tie $inst] && !([llength $inputs] == 1 && [is_constant [[lindex $inputs 0] getNet]])} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
          } else {
            odb::dbNet_destroy $net
          }
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

# Stitch chains by location, each on one clock
proc scan_stitch {chains max_length first_stage band {first_chain 0}} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach domain [dict keys $domains] {
    if {[lsearch -exact [dict keys $chains] $domain] < 0} {
      error "scan: [llength [dict get $domains $domain]] registers on clock '$domain', which has no chain"
    }
  }

  set index $first_chain
  set report {}
  foreach {clock count} $chains {
    set ordered [serpentine [dict get $domains $clock] $band]
    set total [llength $ordered]
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
      set length [expr {($total - $start) / ($count - $piece)}]
      set chain [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      # a long chain is stitched anyway and left to the floorplan check
      if {$length > $max_length} {
        puts "scan: warning, chain $index holds $length registers, over $max_length"
      }

      # end on a register that is no synchronizer's first stage
      for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
        if {![is_first_stage [lindex $chain $last] $first_stage]} {
          break
        }
      }
      if {$last != $length - 1} {
        set moved [lindex $chain $last]
        set chain [linsert [lreplace $chain $last $last] end $moved]
      }

      # take a scan input that nothing reads yet, so that a wrong first chain stops here
      set port [$block findBTerm "scan_in\[$index\]"]
      if {$port eq "NULL"} {
        error "scan: no port scan_in\[$index\] for chain $index"
      }
      set net [$port getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          error "scan: scan_in\[$index\] already feeds [plain_name [$iterm getInst]], so chain $index is taken"
        }
      }
      foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
      }
      connect_scan_out "scan_out\[$index\]" $net [lindex $chain end]
      lappend report [format "chain %d  %-8s %5d registers  last %s" $index $clock $length [plain_name [lindex $chain end]]]
      incr index
    }
  }
  remove_idle_ties
  foreach line $report {
    puts "scan: $line"
  }
  return $report
}

# Depth and width of the buffer tree behind the scan enable port
proc report_scan_enable {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set level 0
  set nets [list $net]
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    set widest 0
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "A" && [llength [input_pins $inst]] == 1} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    puts "scan: $port level $level, [llength $nets] nets, at most $widest loads a net"
    set nets $next
    incr level
  }
  puts "scan: $port reaches $sinks pins through $level levels"
  return [list $level $sinks]
}

# Rebuild the scan enable as a tree of buffers clustered by location, at
# most fanout loads a net, after taking out what placement buffered on it
proc buffer_scan_enable {port fanout band} {
  global platform
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]

  # collapse earlier buffers onto the port net
  set sinks {}
  set removed {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        $iterm disconnect
        lappend removed $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst [lsort -unique $removed] {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $root} {
        odb::dbNet_destroy [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $sinks {
    $iterm connect $root
  }

  # cluster loads level by level, along bands, and drive each cluster
  set master [[ord::get_db] findMaster $platform(buffer)]
  set level 0
  set count 0
  while {[llength $sinks] > $fanout} {
    set ordered [serpentine_pins $sinks $band]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set cluster [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set x 0
      set y 0
      foreach iterm $cluster {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set buffer [odb::dbInst_create $block $master "${port}_buf_${level}_$count"]
      set net [odb::dbNet_create $block "${port}_tree_${level}_$count"]
      [$buffer findITerm X] connect $net
      foreach iterm $cluster {
        $iterm connect $net
      }
      $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr count
    }
    set sinks $next
    incr level
  }
  foreach iterm $sinks {
    $iterm connect $root
  }
  puts "scan: $port drives [llength $sinks] loads, under $count buffers in $level levels"
}

# Buffers, and the delay cells of hold repair
proc is_buffer {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isCoreAutoPlaceable] && [llength [input_pins $inst]] == 1
    && ([string match *buf* $name] || [string match *dlygate* $name])}]
}

proc serpentine_pins {iterms band} {
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set row [expr {int([microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}
