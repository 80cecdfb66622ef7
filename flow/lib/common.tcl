# Shared flow procedures

source [file join [file dirname [info script]] platform.tcl]

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $::env($name)
}

# Read technology, cells and macros of one corner
proc read_libraries {corner} {
  global platform design
  read_lef $platform(tech_lef)
  read_lef $platform(cell_lef)
  lassign $platform(corner,$corner) cell_lib sram_suffix
  read_liberty [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
  foreach macro $design(srams) {
    read_lef [file join $platform(sram_lef) $macro.lef]
    read_liberty [file join $platform(sram_lib) ${macro}_$sram_suffix.lib]
  }
  foreach {lef lib} $design(blocks) {
    read_lef $lef
    read_liberty $lib
  }
}

# Load the database of an earlier stage with its constraints
proc load_stage {name} {
  global platform
  read_libraries slow
  read_db [file join [flow_env FLOW_RESULTS] $name.odb]
  read_sdc [flow_env FLOW_SDC]
  source $platform(rc_file)
}

# Instances that carry the name of a net or a port. DEF allows that, but a
# Verilog netlist can't declare both, so no reader takes the written netlist.
proc name_clashes {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach net [$block getNets] {
    dict set names [$net getName] 1
  }
  foreach bterm [$block getBTerms] {
    dict set names [$bterm getName] 1
  }
  set clashes {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} {
      lappend clashes [$inst getName]
    }
  }
  return $clashes
}

# Refuse to save a stage whose netlist could not be read back
proc save_stage {name} {
  set clashes [name_clashes]
  if {[llength $clashes] > 0} {
    error "flow: [llength $clashes] instances carry the name of a net or port, first [join [lrange $clashes 0 4] {, }]"
  }
  set results [flow_env FLOW_RESULTS]
  write_db [file join $results $name.odb]
  write_def [file join $results $name.def]
  puts "flow: saved $name"
}

proc report_file {name} {
  set folder [file join [flow_env FLOW_RESULTS] reports]
  file mkdir $folder
  return [file join $folder $name]
}

# Routing tracks on the cells' grid
proc make_platform_tracks {} {
  global platform
  foreach line [split [string trim $platform(tracks)] \n] {
    lassign $line layer x_pitch y_pitch offset
    if {$offset eq ""} {
      set offset 0
    }
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $offset -y_offset $offset
  }
}

# Instances whose master matches a pattern
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Instance names without the escapes of a flattened netlist
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# Area of placeable cells, and of macros and blocks
proc cell_areas {} {
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list $cells $macros $count]
}

# Timing at the slow corner with OCV
proc report_timing_summary {tag} {
  global timing
  set_timing_derate -early [lindex $timing(derate) 0]
  set_timing_derate -late [lindex $timing(derate) 1]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set file [report_file $tag.timing.rpt]
  set channel [open $file w]
  puts $channel "setup WNS [format %.3f $wns] ns"
  puts $channel "setup TNS [format %.3f $tns] ns"
  puts $channel "hold WNS [format %.3f $hold] ns"
  close $channel
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -digits 3 >> $file
  puts "flow: $tag setup WNS [format %.3f $wns] TNS [format %.3f $tns] hold WNS [format %.3f $hold] ns"
  return [list $wns $tns $hold]
}

# Place a cell on the row and site nearest a point, and fix it there
proc place_on_row {inst x y {status FIRM}} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x] || [$box xMax] < [dbu $x]} {
      continue
    }
    set distance [expr {abs([$box yMin] - [dbu $y])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flow: no row near $x $y for [$inst getName]"
  }
  set site [$best getSpacing]
  lassign [$best getOrigin] row_x row_y
  set column [expr {round(([dbu $x] - $row_x) / double($site))}]
  $inst setPlacementStatus PLACED
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$row_x + $column * $site}] $row_y
  $inst setPlacementStatus $status
}

# Instance of a master pattern whose name fits a pattern
proc find_inst {master_pattern name_pattern} {
  set found {}
  foreach inst [insts_of_master $master_pattern] {
    if {[string match $name_pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] instances of $master_pattern named $name_pattern, expected one"
  }
  return [lindex $found 0]
}

# Signal ports that match any of the patterns, less those listed
proc port_names {patterns skip} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $skip $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Cells with the logic cones that feed them, back to registers, macros and ports
proc add_input_cones {insts} {
  set found [dict create]
  foreach inst $insts {
    dict set found [$inst getName] $inst
  }
  set pending $insts
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $found [$source getName]] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        dict set found [$source getName] $source
        lappend pending $source
      }
    }
  }
  return [dict values $found]
}

# Put a buffer of the given cell on the output of every clock gate that
# synthesis made of an enable, beside the gate. The regional gates, named by
# the RTL's wrapper (u_cell) or by the pattern given, are left as they are.
proc enable_gate_buffers {cell {regional ""}} {
  global platform
  set count 0
  foreach gate [insts_of_master $platform(clock_gate)] {
    set name [plain_name $gate]
    if {[string match *u_cell $name] || ($regional ne "" && [string match $regional $name])} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list [microns $x] [microns $y]] \
      -buffer_name enable_gate_buf_$count -net_name enable_gate_clk_$count
    incr count
  }
  return $count
}

# Cut resistances as the technology LEF gives them, as sign-off extracts with.
# The platform's wire estimates set the vias to a tenth of that, and the
# database keeps what they set.
proc use_technology_cuts {} {
  global platform
  set channel [open $platform(tech_lef)]
  set layer ""
  set cut 0
  set count 0
  set tech [ord::get_db_tech]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
      set cut 0
    }
  }
  close $channel
  if {$count == 0} {
    error "flow: no cut resistance in $platform(tech_lef)"
  }
  puts "flow: $count cut layers at the technology LEF's resistance"
}
