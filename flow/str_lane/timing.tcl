# Lane corners and clock reports

# Read the technology, cells and SRAMs with one Liberty set per corner
proc read_corner_libraries {corners} {
  global platform design
  define_corners {*}$corners
  read_lef $platform(tech_lef)
  read_lef $platform(cell_lef)
  foreach macro $design(srams) {
    read_lef [file join $platform(sram_lef) $macro.lef]
  }
  foreach corner $corners {
    lassign $platform(corner,$corner) cell_lib sram_suffix
    read_liberty -corner $corner [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
    foreach macro $design(srams) {
      read_liberty -corner $corner [file join $platform(sram_lib) ${macro}_$sram_suffix.lib]
    }
  }
}

# Read the mode's constraints. The scan enable and test mode stay free in the
# flow, so that repair also sees the shift paths that sign-off times in the
# shift mode.
proc read_constraints {} {
  global timing
  read_sdc [flow_env FLOW_SDC]
  foreach port $timing(free_ports) {
    unset_case_analysis [get_ports $port]
  }
}

# Load an earlier stage at the slow and fast corners
proc load_corners {name} {
  global platform
  read_corner_libraries {slow fast}
  read_db [file join [flow_env FLOW_RESULTS] $name.odb]
  read_constraints
  source $platform(rc_file)
}

# Extract the routed wires for the timer with the platform's rules
proc extract_layout {} {
  global platform
  extract_parasitics -for_timing -ext_model_file [file join $platform(folder) rcx_patterns.rules]
}

# A regional gate of the lane, as against a gate that synthesis made of a
# register enable
proc is_regional_gate {inst} {
  global clocks platform
  if {[[$inst getMaster] getName] ne $platform(clock_gate)} {
    return 0
  }
  foreach pattern [list $clocks(entry_gate) $clocks(corr_gate)] {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Follow a register's clock pin up to a regional clock gate or to the port,
# through the gates that synthesis made of enables
proc clock_gate_above {iterm} {
  global platform
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_regional_gate $inst]} {
      return $inst
    }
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

# The first clock gate above a clock pin, through buffers and inverters
proc first_gate_above {iterm} {
  global platform
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $platform(clock_gate)} {
      return $inst
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Registers below one clock gate, with the mean, earliest and latest late
# arrival at their clock pins
proc gate_tree_latency {gate} {
  global platform
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $platform(clock_gate)} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[clock_gate_above $iterm] eq $gate} {
      lappend times [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $times 0] [lindex $times end]]
}

# Insertion and skew of each clock over the registers, with the SRAMs apart,
# and the latency from the clock pin to each gate's output. Latencies are the
# late rising arrivals at the slow corner with OCV.
proc report_clock_tree {tag} {
  global clocks platform
  set block [ord::get_db_block]
  set lines {}
  set figures [dict create]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set times {}
    set macro_times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set time [get_property $pin arrival_max_rise]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_times $time
      } else {
        lappend times $time
      }
    }
    set times [lsort -real $times]
    set count [llength $times]
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    lappend lines [format "%-9s %5d registers  insertion %.3f ns, mean %.3f ns, earliest %.3f ns, skew %.3f ns" \
      $clock $count $high $mean $low [expr {$high - $low}]]
    foreach time $macro_times {
      lappend lines [format "%-9s SRAM clock at %.3f ns, %+.3f ns from the registers' mean" $clock $time [expr {$time - $mean}]]
    }
    dict set figures $clock [list $high [expr {$high - $low}] $mean]
  }

  # registers of the gated clock that no gate feeds
  set ungated 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] eq $platform(clock_gate)} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[clock_root $iterm] eq $clocks(gated) && [clock_gate_above $iterm] eq ""} {
      incr ungated
    }
  }
  lappend lines [format "%-9s %5d registers clocked ahead of a gate" $clocks(gated) $ungated]
  dict set figures ungated $ungated

  # the gates that synthesis made of register enables, each below a regional
  # gate or on clk_smp, and the registers behind them
  set leaf_gates [dict create]
  set behind [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $platform(clock_gate) && ![is_regional_gate $inst]} {
      set above [clock_gate_above [$inst findITerm CLK]]
      set key [expr {$above eq "" ? [clock_root [$inst findITerm CLK]] : [plain_name $above]}]
      dict incr leaf_gates $key
      continue
    }
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set first [first_gate_above [$inst findITerm CLK]]
    if {$first ne "" && ![is_regional_gate $first]} {
      set above [clock_gate_above [$inst findITerm CLK]]
      set key [expr {$above eq "" ? [clock_root [$inst findITerm CLK]] : [plain_name $above]}]
      dict incr behind $key
    }
  }
  foreach key [lsort [dict keys $leaf_gates]] {
    set count [expr {[dict exists $behind $key] ? [dict get $behind $key] : 0}]
    lappend lines [format "leaf      %-20s %4d enable gates, %5d registers behind them" $key [dict get $leaf_gates $key] $count]
  }
  dict set figures leaf_gates [tcl::mathop::+ 0 {*}[dict values $leaf_gates]]
  dict set figures behind_leaf_gates [tcl::mathop::+ 0 {*}[dict values $behind]]

  foreach pattern [list $clocks(entry_gate) $clocks(corr_gate)] {
    set gate [find_inst $platform(clock_gate) $pattern]
    set input [get_property [get_pins [plain_name $gate]/CLK] arrival_max_rise]
    set output [get_property [get_pins [plain_name $gate]/GCLK] arrival_max_rise]
    lassign [gate_tree_latency $gate] count mean earliest latest
    lappend lines [format "gate      %-20s pin to gate input %.3f ns, to gate output %.3f ns, %4d registers at %.3f to %.3f ns, mean %.3f ns" \
      [plain_name $gate] $input $output $count $earliest $latest $mean]
    dict set figures [plain_name $gate] [list $input $output $mean]
  }

  set channel [open [report_file $tag.clock.rpt] w]
  foreach line $lines {
    puts "clock: $line"
    puts $channel $line
  }
  close $channel
  return $figures
}
