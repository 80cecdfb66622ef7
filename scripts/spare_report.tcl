# Spare cell report of one level

set lines {}
set misses {}
set finished {}

proc say {text} {
  global lines
  puts "spare report: $text"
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
  foreach section {1 2 3 4 5 6 7} {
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
    say "PASS, every spare tied or connected as planned, all seven sections written"
  } else {
    say "FAIL, [join $reasons {; }]"
  }
  if {[info exists ::env(SPARE_OUTPUT)] && $::env(SPARE_OUTPUT) ne ""} {
    file mkdir [file dirname $::env(SPARE_OUTPUT)]
    set channel [open $::env(SPARE_OUTPUT) w]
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

proc input_file {name} {
  set file [setting $name]
  if {![file readable $file]} {
    error "no file $file ($name)"
  }
  return $file
}

# Names and geometry
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc region {point} {
  global core
  lassign $core x_min y_min x_max y_max
  set column [expr {min(2, max(0, int(3.0 * ([lindex $point 0] - $x_min) / ($x_max - $x_min))))}]
  set row [expr {min(2, max(0, int(3.0 * ([lindex $point 1] - $y_min) / ($y_max - $y_min))))}]
  return [lindex {SW S SE W C E NW N NE} [expr {3 * $row + $column}]]
}

proc xy {point} {
  return [format "(%.1f, %.1f)" {*}$point]
}

# Cell kinds
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Spares that a later change used, by name or glob pattern (SPARE_USED):
# they are listed as connected instead of judged against the plan
proc is_used {name} {
  global used_patterns used_matched
  foreach pattern $used_patterns {
    if {[string match $pattern $name]} {
      dict set used_matched $pattern 1
      return 1
    }
  }
  return 0
}

proc is_clock_gate {inst} {
  global platform
  return [expr {[[$inst getMaster] getName] eq $platform(clock_gate)}]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}]
}

# Buffers, inverters and delay cells pass a signal on
proc is_stage {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && [llength [input_pins $inst]] == 1}]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net: input pins and output ports, diodes apart
proc net_loads {net} {
  set loads {}
  set diodes {}
  if {$net eq "NULL" || $net eq ""} {
    return [list $loads $diodes]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_diode [$iterm getInst]]} {
      lappend diodes $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return [list $loads $diodes]
}

proc load_count {net} {
  lassign [net_loads $net] loads diodes
  return [expr {[llength $loads] + [llength $diodes]}]
}

proc load_names {loads} {
  set names {}
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      lappend names "port [$load getName]"
    } else {
      lappend names [pin_name $load]
    }
  }
  return [lsort $names]
}

# Buffers and delay cells that the layout's repair put on a spare net
# (spare_CLUSTER_fixN) pass the net on
proc is_fix {inst} {
  return [expr {[regexp {^spare_[a-z0-9]+_fix\d+$} [$inst getName]] && [is_stage $inst] && ![is_inverter $inst]}]
}

proc above_fixes {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_fix [$driver getInst]]} {
      break
    }
    set net [[lindex [input_pins [$driver getInst]] 0] getNet]
  }
  return $net
}

proc loads_past_fixes {net} {
  lassign [net_loads $net] loads diodes
  set found {}
  foreach load $loads {
    if {![string match *dbBTerm* $load] && [is_fix [$load getInst]]} {
      set output [output_pin [$load getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lassign [loads_past_fixes [$output getNet]] more more_diodes
        lappend found {*}$more
        lappend diodes {*}$more_diodes
      }
    } else {
      lappend found $load
    }
  }
  return [list $found $diodes]
}

proc driver_name {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  return [expr {$driver eq "" ? "" : [pin_name $driver]}]
}

# Follow a net up through buffers and inverters (and clock gates, for a
# clock) to its root: an input port, or the first cell of another kind
proc trace_up {net through_gates} {
  set cells {}
  set nets {}
  set parity 0
  set root ""
  set kind none
  while {$net ne "NULL" && [llength $nets] < 200} {
    lappend nets $net
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root $port
      set kind port
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set kind undriven
      break
    }
    set inst [$driver getInst]
    if {$through_gates && [is_clock_gate $inst]} {
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[is_stage $inst]} {
      lappend cells $inst
      set parity [expr {$parity ^ [is_inverter $inst]}]
      set net [[lindex [input_pins $inst] 0] getNet]
      continue
    }
    set root [$inst getName]
    set kind [expr {[is_tie $inst] ? "constant" : "cell"}]
    break
  }
  return [dict create root $root kind $kind cells $cells nets $nets parity $parity]
}

# The regional gate above a clock pin, from the cells that trace_up passed
proc regional_gate {cells} {
  global regional_patterns
  foreach inst $cells {
    if {![is_clock_gate $inst]} {
      continue
    }
    foreach pattern $regional_patterns {
      if {[string match $pattern [$inst getName]]} {
        return [$inst getName]
      }
    }
  }
  return ""
}

# Clock, branch and reset of a unit's registers
proc unit_profile {prefix} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]] && ![is_spare $inst] && [is_register $inst]} {
      lappend registers $inst
    }
  }
  set roots [dict create]
  set gates [dict create]
  set common ""
  set reset_roots [dict create]
  set reset_nets [dict create]
  set reset_parity [dict create]
  foreach inst $registers {
    set clock [trace_up [[$inst findITerm CLK] getNet] 1]
    dict incr roots [dict get $clock root]
    dict incr gates [regional_gate [dict get $clock cells]]
    set path [lreverse [lmap cell [dict get $clock cells] {$cell getName}]]
    if {$common eq ""} {
      set common $path
    } else {
      set depth 0
      while {$depth < [llength $common] && [lindex $common $depth] eq [lindex $path $depth]} {
        incr depth
      }
      set common [lrange $common 0 [expr {$depth - 1}]]
    }
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || $reset_pin eq ""} {
      continue
    }
    set reset [trace_up [$reset_pin getNet] 0]
    if {[dict get $reset kind] ne "cell" && [dict get $reset kind] ne "port"} {
      continue
    }
    dict incr reset_roots [dict get $reset root]
    dict incr reset_parity [dict get $reset parity]
    foreach net [dict get $reset nets] {
      dict set reset_nets [$net getName] 1
    }
  }

  # Take the regional gate that every register shares as the branch, else
  # the deepest cell that they share
  set branch [lindex $common end]
  foreach cell $common {
    foreach pattern $::regional_patterns {
      if {[string match $pattern $cell] && [[[$::block findInst $cell] getMaster] getName] eq $::platform(clock_gate)} {
        set branch $cell
      }
    }
  }
  return [dict create registers $registers roots $roots gates $gates branch $branch \
    reset_roots $reset_roots reset_nets $reset_nets reset_parity $reset_parity]
}

# The chain's kept flop ahead of a pin, through buffers and delay cells
proc chain_before {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [expr {[[$driver getMTerm] getName] eq "Q" ? $inst : ""}]
    }
    if {![is_stage $inst]} {
      return ""
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return ""
}

# The chain's next flop after an output, through single-load buffers
proc chain_after {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    lassign [net_loads $net] loads diodes
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[is_scan_flop $inst]} {
      return [expr {[[$load getMTerm] getName] eq "SCD" ? $inst : ""}]
    }
    if {![is_stage $inst]} {
      return ""
    }
    set net [[output_pin $inst] getNet]
  }
  return ""
}

# Roles and cells of each kind of cluster
set tied_roles {mux nand nor inv xor aoi buf and or}
set logic_roles {
  mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 xor0 sg13g2_xor2_1
  aoi0 sg13g2_a21oi_1 buf0 sg13g2_buf_4
}
set register_roles {
  ff0 sg13g2_sdfrbpq_1 ff1 sg13g2_sdfrbpq_1 ff2 sg13g2_sdfrbpq_1 ff3 sg13g2_sdfrbpq_1
  gate sg13g2_slgcp_1 gatebuf sg13g2_buf_4 rstbuf sg13g2_buf_* sebuf sg13g2_buf_*
  scandelay sg13g2_dlygate*
  mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1 mux2 sg13g2_mux2_1 mux3 sg13g2_mux2_1
  and0 sg13g2_and2_1 and1 sg13g2_and2_1 or0 sg13g2_or2_1 or1 sg13g2_or2_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 inv2 sg13g2_inv_1 inv3 sg13g2_inv_1
}

# Units of the register clusters, with instance and module
set level_units {
  str_lane {regs {u_regs lane_regs} framer {u_framer lane_framer}}
  str_top  {decoder {u_pkt_decoder pkt_decoder}}
}

if {[catch {
  source [file join [setting FLOW_ROOT] lib common.tcl]
  source [file join [setting FLOW_ROOT] lib scan.tcl]
  set level [setting SPARE_LEVEL]
  if {![dict exists $level_units $level]} {
    error "no level $level"
  }
  source [file join [setting FLOW_ROOT] $level setup.tcl]
  set units [dict get $level_units $level]
  set regional_patterns [expr {$level eq "str_lane" ? [list $clocks(entry_gate) $clocks(corr_gate)] : [list $trunk(gate)]}]
  set output [setting SPARE_OUTPUT]
  set database [input_file SPARE_DB]
  set spef [input_file SPARE_SPEF]
  set sdc [input_file SPARE_SDC]
  set lane_liberty [expr {$level eq "str_top" ? [input_file SPARE_LANE_LIBERTY] : ""}]
  set used_patterns [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
  set used_matched [dict create]
  set_thread_count [expr {[info exists ::env(SPARE_THREADS)] ? $::env(SPARE_THREADS) : 2}]

  # Take the library's fanout limit
  lassign $platform(corner,slow) cell_lib sram_suffix
  set cell_liberty [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
  set channel [open $cell_liberty]
  set found [regexp {default_max_fanout\s*:\s*([\d.]+)} [read $channel] match fanout_limit]
  close $channel
  if {!$found} {
    error "$cell_liberty gives no default_max_fanout"
  }
  set fanout_limit [expr {int($fanout_limit)}]

  # Read the level at the slow corner
  say "$level, database $database"
  say "slow corner: $cell_lib, parasitics $spef, constraints $sdc"
  read_liberty $cell_liberty
  foreach macro $design(srams) {
    read_liberty [file join $platform(sram_lib) ${macro}_$sram_suffix.lib]
  }
  if {$lane_liberty ne ""} {
    say "lane view $lane_liberty"
    read_liberty $lane_liberty
  }
  read_db $database
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set core [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]

  # Sort the spares into clusters
  set clusters [dict create]
  set diodes {}
  set spare_count 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    incr spare_count
    set name [$inst getName]
    if {[is_diode $inst]} {
      lappend diodes $inst
    } elseif {[regexp {^(spare_l(\d\d))_([a-z]+)(\d+)$} $name match cluster number base index]} {
      dict set clusters $cluster kind logic
      dict set clusters $cluster cells "${base}$index" $inst
    } elseif {[regexp {^(spare_r([a-z]+?)(\d+))_([a-z]+)(\d*)$} $name match cluster unit number base index]} {
      dict set clusters $cluster kind register
      dict set clusters $cluster unit $unit
      dict set clusters $cluster cells "${base}$index" $inst
    } else {
      judge 0 "$name does not follow the naming of spares"
    }
  }
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]] && ![is_spare [$iterm getInst]] && [string match spare_* [$net getName]]} {
        judge 0 "diode [[$iterm getInst] getName] on the spare net [$net getName] is not named as a spare"
      }
    }
  }
  say "$spare_count spare cells in [dict size $clusters] clusters, [llength $diodes] diodes"
  judge [expr {[dict size $clusters] > 0}] "spare clusters found"

  # 1. Count spares by kind and region, and place each cluster
  say ""
  say "1. Spares by kind and region"
  say [format "core %s to %s in 3 x 3 regions of %.1f x %.1f um, named by compass point (C the middle)" \
    [xy [lrange $core 0 1]] [xy [lrange $core 2 3]] [expr {([lindex $core 2] - [lindex $core 0]) / 3}] \
    [expr {([lindex $core 3] - [lindex $core 1]) / 3}]]
  set regions {SW S SE W C E NW N NE}
  set counts [dict create]
  set centres [dict create]
  foreach inst $diodes {
    dict incr counts [list diode "" [[$inst getMaster] getName] [region [centre $inst]]]
  }
  dict for {cluster item} $clusters {
    set insts [dict values [dict get $item cells]]
    dict set centres $cluster [mean_centre $insts]
    dict for {role inst} [dict get $item cells] {
      regsub {\d+$} $role {} base
      dict incr counts [list [dict get $item kind] $base [[$inst getMaster] getName] [region [centre $inst]]]
    }
  }
  say [format "%-9s %-10s %-20s %s %6s" kind role cell [join [lmap name $regions {format %5s $name}] ""] total]
  set kinds [lsort -unique [lmap key [dict keys $counts] {lrange $key 0 2}]]
  foreach kind $kinds {
    set row {}
    set total 0
    foreach name $regions {
      set count [expr {[dict exists $counts [list {*}$kind $name]] ? [dict get $counts [list {*}$kind $name]] : 0}]
      lappend row [format %5d $count]
      incr total $count
    }
    say [format "%-9s %-10s %-20s %s %6d" {*}$kind [join $row ""] $total]
  }
  say ""
  say [format "%-18s %-9s %-8s %5s %20s %6s %12s" cluster kind unit cells "centre (um)" region "extent (um)"]
  set region_clusters [dict create]
  dict for {cluster item} $clusters {
    set point [dict get $centres $cluster]
    set extent 0.0
    foreach inst [dict values [dict get $item cells]] {
      set extent [expr {max($extent, [distance [centre $inst] $point])}]
    }
    set unit [expr {[dict exists $item unit] ? [dict get $item unit] : "-"}]
    say [format "%-18s %-9s %-8s %5d %20s %6s %12.1f" $cluster [dict get $item kind] $unit \
      [dict size [dict get $item cells]] [xy $point] [region $point] $extent]
    dict incr region_clusters [list [dict get $item kind] [region $point]]
  }
  foreach kind {logic register} {
    set row {}
    foreach name $regions {
      lappend row "$name [expr {[dict exists $region_clusters [list $kind $name]] ? [dict get $region_clusters [list $kind $name]] : 0}]"
    }
    say "$kind clusters by region: [join $row {, }]"
  }

  # Area and leakage of the spares beside the level's own cells
  set corner [sta::cmd_corner]
  set spare_area 0.0
  set spare_leakage 0.0
  set cell_area 0.0
  set cell_leakage 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set leakage [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $corner] 2]
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
      set spare_leakage [expr {$spare_leakage + $leakage}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      set cell_leakage [expr {$cell_leakage + $leakage}]
    }
  }
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  say [format "spare area %.0f um2, %.2f%% of the core's %.0f um2, beside %.0f um2 of other standard cells" \
    $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area $cell_area]
  say [format "spare leakage %.3f uW at the slow corner, beside %.3f uW of the other standard cells (%.2f%%)" \
    [expr {$spare_leakage * 1e6}] [expr {$cell_leakage * 1e6}] [expr {100.0 * $spare_leakage / $cell_leakage}]]
  lappend finished 1

  # Check the roles and cells of every cluster
  say ""
  say "2. Spare inputs and outputs"
  set tie_nets 0
  set misnamed {}
  dict for {cluster item} $clusters {
    set kind [dict get $item kind]
    set cells [dict get $item cells]
    set roles [expr {$kind eq "logic" ? $logic_roles : $register_roles}]
    foreach {role pattern} $roles {
      if {![dict exists $cells $role]} {
        judge 0 "$cluster has no $role"
      } elseif {![string match $pattern [[[dict get $cells $role] getMaster] getName]]} {
        judge 0 "${cluster}_$role is [[[dict get $cells $role] getMaster] getName], not $pattern"
      }
    }
    foreach role [dict keys $cells] {
      regsub {\d+$} $role {} base
      if {$base eq "tie"} {
        set tie [dict get $cells $role]
        set output [output_pin $tie]
        if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
          judge 0 "${cluster}_$role is not a tie-low cell"
        } elseif {$output ne "" && [$output getNet] ne "NULL"} {
          incr tie_nets
          if {[[$output getNet] getName] ne "${cluster}_[string map {tie low} $role]"} {
            lappend misnamed "${cluster}_$role drives [[$output getNet] getName]"
          }
        }
      } elseif {$base eq "fix"} {
        set fix [dict get $cells $role]
        set output [output_pin $fix]
        if {![is_fix $fix] || $output eq "" || [$output getNet] eq "NULL" || ![string match ${cluster}_* [[$output getNet] getName]]} {
          judge 0 "${cluster}_$role is not a buffer or delay cell on a net of $cluster"
        }
      } elseif {![dict exists $roles $role]} {
        judge 0 "${cluster}_$role is no role of a $kind cluster"
      }
    }
    if {$kind eq "register" && ![dict exists $units [dict get $item unit]]} {
      judge 0 "$cluster names the unit [dict get $item unit], which $level does not have"
    }
  }

  judge [expr {[llength $misnamed] == 0}] "[llength $misnamed] of $tie_nets spare tie nets not named after their tie cell (tieK drives lowK)[expr {[llength $misnamed] ? ", first: [lindex $misnamed 0]" : ""}]"

  # 2. Check every spare input and output against the plan
  set used_count 0
  set inputs_checked 0
  set outputs_checked 0
  set input_misses 0
  set output_misses 0
  dict for {cluster item} $clusters {
    set kind [dict get $item kind]
    dict for {role inst} [dict get $item cells] {
      regsub {\d+$} $role {} base
      set name [$inst getName]
      if {$base eq "fix"} {
        continue
      }
      if {[is_used $name]} {
        incr used_count
        set connections {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend connections "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
          }
        }
        say "used by the change: $name, [join $connections {, }]"
        continue
      }

      # Check the inputs
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr inputs_checked
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set plan tie
        if {$kind eq "register"} {
          switch -- "$base/$pin" {
            ff/CLK { set plan [list driver ${cluster}_gatebuf/X] }
            ff/RESET_B { set plan [list driver ${cluster}_rstbuf/X] }
            ff/SCE { set plan [list driver ${cluster}_sebuf/X] }
            ff/SCD {
              set index [string range $role 2 end]
              set plan [list driver [expr {$index == 0 ? "${cluster}_scandelay/X" : "${cluster}_ff[expr {$index - 1}]/Q"}]]
            }
            gate/CLK { set plan leaf }
            gate/GATE { set plan [list driver ${cluster}_ff0/Q] }
            gate/SCE - sebuf/A { set plan scan_en }
            gatebuf/A { set plan [list driver ${cluster}_gate/GCLK] }
            rstbuf/A { set plan reset }
            scandelay/A { set plan chain }
          }
        }
        if {$net eq "NULL"} {
          set ok [judge 0 "$name/$pin is on no net"]
        } elseif {$plan eq "tie"} {
          set driver [net_driver [above_fixes $net]]
          set ok [expr {$driver ne "" && [regexp "^${cluster}_tie\\d+\$" [[$driver getInst] getName]]
            && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
          if {!$ok} {
            judge 0 "$name/$pin is on [$net getName], driven by [driver_name [above_fixes $net]], not by a tie-low cell of $cluster"
          }
        } elseif {[lindex $plan 0] eq "driver"} {
          set ok [expr {[driver_name [above_fixes $net]] eq [lindex $plan 1]}]
          if {!$ok} {
            judge 0 "$name/$pin is driven by [driver_name [above_fixes $net]] on [$net getName], not by [lindex $plan 1]"
          }
        } elseif {$plan eq "leaf"} {
          set clock [trace_up $net 1]
          set ok [expr {[dict get $clock kind] eq "port" && ![string match spare_* [$net getName]]}]
          if {!$ok} {
            judge 0 "$name/$pin is on [$net getName], which no clock port reaches through the tree"
          }
        } elseif {$plan eq "scan_en"} {
          set trace [trace_up $net 0]
          set ok [expr {[dict get $trace root] eq "scan_en" && [dict get $trace kind] eq "port" && [dict get $trace parity] == 0}]
          if {!$ok} {
            judge 0 "$name/$pin is on [$net getName], not a net of the scan_en tree in its polarity"
          }
        } elseif {$plan eq "reset"} {
          set trace [trace_up $net 0]
          set ok [expr {[dict get $trace kind] eq "cell" || [dict get $trace kind] eq "port"}]
          if {!$ok} {
            judge 0 "$name/$pin is on [$net getName], whose root is [dict get $trace kind] [dict get $trace root]"
          }
        } elseif {$plan eq "chain"} {
          set ok [expr {[chain_before $net] ne "" && ![is_spare [chain_before $net]]}]
          if {!$ok} {
            judge 0 "$name/$pin is on [$net getName], which no kept scan flop drives"
          }
        }
        if {!$ok} {
          incr input_misses
        }
      }

      # Check the outputs
      set output [output_pin $inst]
      if {$output eq "" || [is_diode $inst]} {
        continue
      }
      incr outputs_checked
      set pin [[$output getMTerm] getName]
      lassign [loads_past_fixes [$output getNet]] loads net_diodes
      set names [load_names $loads]
      set plan {}
      if {$kind eq "register"} {
        switch -- $base {
          gate { set plan [list ${cluster}_gatebuf/A] }
          gatebuf { set plan [lmap index {0 1 2 3} {string cat ${cluster}_ff$index/CLK}] }
          rstbuf { set plan [lmap index {0 1 2 3} {string cat ${cluster}_ff$index/RESET_B}] }
          sebuf { set plan [lmap index {0 1 2 3} {string cat ${cluster}_ff$index/SCE}] }
          scandelay { set plan [list ${cluster}_ff0/SCD] }
          ff {
            set index [string range $role 2 end]
            set plan [expr {$index < 3 ? [list ${cluster}_ff[expr {$index + 1}]/SCD] : "chain"}]
            if {$index == 0} {
              lappend plan ${cluster}_gate/GATE
            }
          }
        }
      }
      if {$base eq "tie"} {
        set ok 1
        foreach load $loads {
          if {[string match *dbBTerm* $load] || ![string match ${cluster}_* [[$load getInst] getName]]} {
            set ok [judge 0 "$name/$pin drives [lindex [load_names [list $load]] 0], outside $cluster"]
          }
        }
      } elseif {$plan eq "chain"} {
        set next [chain_after [$output getNet]]
        set ok [expr {$next ne "" && ![is_spare $next]}]
        if {!$ok} {
          judge 0 "$name/$pin drives [join $names {, }], not the chain's next kept flop alone"
        }
      } else {
        set ok [expr {$names eq [lsort $plan]}]
        if {!$ok} {
          set planned [expr {[llength $plan] ? [join $plan {, }] : "nothing"}]
          set driven [expr {[llength $names] ? [join $names {, }] : "nothing"}]
          judge 0 "$name/$pin drives $driven, planned $planned"
        }
      }
      if {!$ok} {
        incr output_misses
      }
    }
  }
  foreach inst $diodes {
    set net [[lindex [input_pins $inst] 0] getNet]
    if {![string match spare_* [$net getName]]} {
      judge 0 "spare diode [$inst getName] is on [$net getName], a kept net"
    }
  }
  if {[llength $used_patterns] > 0} {
    set unmatched {}
    foreach pattern $used_patterns {
      if {![dict exists $used_matched $pattern]} {
        lappend unmatched $pattern
      }
    }
    judge [expr {[llength $unmatched] == 0}] \
      "$used_count spares used by the change listed as connected, [llength $unmatched] of [llength $used_patterns] names in SPARE_USED matching no spare[expr {[llength $unmatched] ? ", first [lindex $unmatched 0]" : ""}]"
  }
  judge [expr {$input_misses == 0}] "$inputs_checked spare inputs checked, $input_misses not tied or connected as planned"
  judge [expr {$output_misses == 0}] "$outputs_checked spare outputs checked, $output_misses loaded other than planned"
  lappend finished 2

  # 3. Count the loads of every tie cell
  say ""
  say "3. Tie cells, at most $fanout_limit loads each (the library's default_max_fanout)"
  set ties 0
  set spare_ties 0
  set largest 0
  set over 0
  foreach inst [$block getInsts] {
    if {![is_tie $inst]} {
      continue
    }
    incr ties
    if {[is_spare $inst]} {
      incr spare_ties
    }
    set output [output_pin $inst]
    set loads [expr {$output eq "" ? 0 : [load_count [$output getNet]]}]
    set largest [expr {max($largest, $loads)}]
    if {$loads > $fanout_limit} {
      incr over
      judge 0 "tie cell [$inst getName] drives $loads loads"
    }
  }
  judge [expr {$over == 0}] "$ties tie cells ($spare_ties of them spares), largest load count $largest, $over over $fanout_limit"
  lappend finished 3

  # 4. Trace each register cluster's clock, reset and chain
  say ""
  say "4. Register clusters"
  set profiles [dict create]
  set register_clusters 0
  dict for {cluster item} $clusters {
    if {[dict get $item kind] ne "register"} {
      continue
    }
    incr register_clusters
    set unit [dict get $item unit]
    set cells [dict get $item cells]
    if {![dict exists $units $unit]} {
      judge 0 "$cluster: no unit $unit in $level"
      continue
    }
    set prefix [lindex [dict get $units $unit] 0]
    if {![dict exists $profiles $unit]} {
      dict set profiles $unit [unit_profile $prefix]
    }
    set profile [dict get $profiles $unit]
    set registers [llength [dict get $profile registers]]
    say "$cluster, unit $unit ($prefix, [lindex [dict get $units $unit] 1]), $registers registers"
    if {$registers == 0} {
      judge 0 "$cluster: $prefix has no registers"
      continue
    }
    set missing {}
    foreach role {gate gatebuf rstbuf sebuf scandelay ff0 ff3} {
      if {![dict exists $cells $role]} {
        lappend missing $role
      }
    }
    if {[llength $missing] > 0} {
      judge 0 "$cluster: cannot trace without [join $missing {, }]"
      continue
    }

    # Trace the clock branch
    set gate [dict get $cells gate]
    set leaf [[$gate findITerm CLK] getNet]
    set unit_roots [dict keys [dict get $profile roots]]
    set unit_branch [dict get $profile branch]
    if {$leaf eq "NULL"} {
      judge 0 "$cluster: gate clock on no net"
    } else {
      set clock [trace_up $leaf 1]
      set above [regional_gate [dict get $clock cells]]
      set path [lmap cell [dict get $clock cells] {$cell getName}]
      set sinks 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getInst] ne $gate} {
          incr sinks
        }
      }
      say "  clock: gate on [$leaf getName] (driver [driver_name $leaf], $sinks other clock pins, [load_count $leaf] loads), root [dict get $clock root], regional gate [expr {$above eq "" ? "none" : $above}]"
      say "  unit's registers: root [join [lmap {key value} [dict get $profile roots] {string cat "$key $value"}] {, }], regional gate [join [lmap {key value} [dict get $profile gates] {string cat "[expr {$key eq "" ? "none" : $key}] $value"}] {, }], common branch from $unit_branch"
      judge [expr {$sinks > 0}] "$cluster gate on [$leaf getName] beside $sinks other clock pins, a leaf of the tree if any"
      set below [expr {[dict get $clock root] in $unit_roots && ($unit_branch eq "" || $unit_branch in $path)}]
      judge $below "$cluster gate clocked from [dict get $clock root], [expr {$below ? "below" : "not below"}] $unit_branch, where ${prefix}'s registers part"
    }

    # Trace the reset net to its root
    set rstbuf_inputs [input_pins [dict get $cells rstbuf]]
    if {[llength $rstbuf_inputs] == 0} {
      judge 0 "$cluster: reset buffer on no net"
    } else {
      set reset_net [[lindex $rstbuf_inputs 0] getNet]
      set reset [trace_up $reset_net 0]
      set root [dict get $reset root]
      set synchronizer ""
      set root_inst [$block findInst $root]
      if {$root_inst ne "NULL" && $root_inst ne ""} {
        foreach iterm [input_pins $root_inst] {
          set source [trace_up [$iterm getNet] 0]
          set source_inst [$block findInst [dict get $source root]]
          if {$source_inst ne "NULL" && $source_inst ne "" && [is_register $source_inst]} {
            regsub {\.[^.]+$} [dict get $source root] {} synchronizer
          }
        }
      }
      set unit_parity [dict keys [dict get $profile reset_parity]]
      say "  reset: buffer on [$reset_net getName], root [dict get $reset kind] $root[expr {$synchronizer eq "" ? "" : " of the synchronizer $synchronizer"}], [load_count $reset_net] loads on that net"
      say "  unit's registers: reset root [join [lmap {key value} [dict get $profile reset_roots] {string cat "$key $value"}] {, }] (tie cells left out)"
      set own_root [expr {$root in [dict keys [dict get $profile reset_roots]]}]
      judge $own_root "$cluster reset root $root, ${prefix}'s registers use [join [dict keys [dict get $profile reset_roots]] {, }]"
      if {$own_root} {
        set on_tree [dict exists [dict get $profile reset_nets] [$reset_net getName]]
        judge $on_tree "$cluster reset net [$reset_net getName] [expr {$on_tree ? "on" : "off"}] the reset tree of ${prefix}'s registers"
        judge [expr {[llength $unit_parity] == 1 && [dict get $reset parity] == [lindex $unit_parity 0]}] \
          "$cluster reset [expr {[dict get $reset parity] ? "inverted" : "true"}], ${prefix}'s registers [join [lmap parity $unit_parity {expr {$parity ? "inverted" : "true"}}] { and }]"
      }
    }

    # Find the chain neighbours and their clocks
    set before [chain_before [[[dict get $cells scandelay] findITerm A] getNet]]
    set after [chain_after [[[dict get $cells ff3] findITerm Q] getNet]]
    foreach side {before after} neighbour [list $before $after] {
      if {$neighbour eq "" || [is_spare $neighbour]} {
        judge 0 "$cluster has no kept flop $side it in the chain"
        continue
      }
      set clock [trace_up [[$neighbour findITerm CLK] getNet] 1]
      set path [lmap cell [dict get $clock cells] {$cell getName}]
      set above [regional_gate [dict get $clock cells]]
      say "  chain $side: [$neighbour getName], clock [dict get $clock root], regional gate [expr {$above eq "" ? "none" : $above}]"
      set below [expr {[dict get $clock root] in $unit_roots && ($unit_branch eq "" || $unit_branch in $path)}]
      judge $below "$cluster chain neighbour $side clocked from [dict get $clock root], [expr {$below ? "below" : "not below"}] $unit_branch"
    }

    # Count free loads on the cluster's own nets
    foreach {role label} {gatebuf clock rstbuf reset sebuf scan_en} {
      set output [output_pin [dict get $cells $role]]
      set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
      set loads [load_count $net]
      set free [expr {$fanout_limit - $loads}]
      judge [expr {$net ne "NULL" && $free >= 4}] \
        "$cluster $label net [expr {$net eq "NULL" ? "none" : [$net getName]}]: $loads loads, $free free of $fanout_limit"
    }
  }
  foreach unit [dict keys $units] {
    set found 0
    dict for {cluster item} $clusters {
      if {[dict get $item kind] eq "register" && [dict get $item unit] eq $unit} {
        incr found
      }
    }
    judge [expr {$found > 0}] "$found register clusters for $unit ([lindex [dict get $units $unit] 0])"
  }
  lappend finished 4

  # Sort out clock tree cells, reset tree cells and repeaters
  set clock_cells [dict create]
  set reset_cells [dict create]
  set visited [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_type [[$iterm getMTerm] getSigType]
      set pin [[$iterm getMTerm] getName]
      if {$pin_type ne "CLOCK" && $pin ne "RESET_B"} {
        continue
      }
      set through_gates [expr {$pin_type eq "CLOCK"}]
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $visited [list $through_gates [$net getName]]]} {
        dict set visited [list $through_gates [$net getName]] 1
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        set cell [$driver getInst]
        if {$through_gates && [is_clock_gate $cell]} {
          dict set clock_cells [$cell getName] 1
          set net [[$cell findITerm CLK] getNet]
        } elseif {[is_stage $cell]} {
          dict set [expr {$through_gates ? "clock_cells" : "reset_cells"}] [$cell getName] 1
          set net [[lindex [input_pins $cell] 0] getNet]
        } else {
          break
        }
      }
    }
  }
  set repeaters [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend queue [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $design(srams)} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_spare $inst] || ![is_stage $inst] || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      dict set repeaters [$inst getName] 1
      set other [expr {[$iterm isInputSignal] ? [output_pin $inst] : [lindex [input_pins $inst] 0]}]
      if {$other ne "" && [$other getNet] ne "NULL"} {
        lappend queue [$other getNet]
      }
    }
  }

  # 5. Measure each kept cell's distance to the nearest logic cluster
  say ""
  say "5. Distance to the nearest logic cluster's centre (Manhattan, cell centres)"
  say "logic cells: standard cells that are no spare, fill, decap, tap, tie, antenna diode, clock or reset tree cell or repeater"
  say "clock tree cells: buffers, inverters, delay cells and clock gates on the way from a clock pin up to its port"
  say "reset tree cells: buffers, inverters and delay cells on the way from a RESET_B pin up to its first other cell"
  say "repeaters: buffers, inverters and delay cells joined to a port[expr {$level eq "str_top" ? " or a lane pin" : ""}] through such cells alone"
  set logic_points {}
  dict for {cluster item} $clusters {
    if {[dict get $item kind] eq "logic"} {
      lappend logic_points $cluster {*}[dict get $centres $cluster]
    }
  }
  if {[llength $logic_points] == 0} {
    judge 0 "no logic cluster to measure from"
  } else {
    set classes [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_spare $inst] || [$master isBlock] || [$master getType] ne "CORE" || [is_tie $inst]
          || [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $clock_cells $name]} {
        set class "clock tree"
      } elseif {[dict exists $reset_cells $name]} {
        set class "reset tree"
      } elseif {[dict exists $repeaters $name]} {
        set class repeater
      } else {
        set class logic
      }
      set point [centre $inst]
      lassign $point x y
      set nearest 1e9
      set near ""
      foreach {cluster cluster_x cluster_y} $logic_points {
        set length [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$length < $nearest} {
          set nearest $length
          set near $cluster
        }
      }
      if {![dict exists $classes $class] || $nearest > [lindex [dict get $classes $class] 1]} {
        set count [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 0] : 0}]
        dict set classes $class [list $count $nearest $name $point $near]
      }
      dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
    }
    say [format "%-11s %6s %14s  %s" class cells "largest (um)" "at cell, nearest cluster"]
    foreach class {logic "clock tree" "reset tree" repeater} {
      if {![dict exists $classes $class]} {
        say [format "%-11s %6d %14s" $class 0 -]
        continue
      }
      lassign [dict get $classes $class] count nearest name point near
      say [format "%-11s %6d %14.1f  %s %s, %s" $class $count $nearest $name [xy $point] $near]
    }
    judge [dict exists $classes logic] "distance measured over [expr {[dict exists $classes logic] ? [lindex [dict get $classes logic] 0] : 0}] logic cells"
  }
  lappend finished 5

  # 6. Measure each unit register's distance to its register clusters
  say ""
  say "6. Distance from each unit's registers to the nearest register cluster of that unit"
  say [format "%-8s %-16s %9s %9s %14s %9s  %s" unit instance clusters registers "largest (um)" "> 50 um" "farthest register"]
  foreach unit [dict keys $units] {
    set prefix [lindex [dict get $units $unit] 0]
    if {![dict exists $profiles $unit]} {
      dict set profiles $unit [unit_profile $prefix]
    }
    set own {}
    dict for {cluster item} $clusters {
      if {[dict get $item kind] eq "register" && [dict get $item unit] eq $unit} {
        lappend own [dict get $centres $cluster]
      }
    }
    set registers [dict get [dict get $profiles $unit] registers]
    if {[llength $own] == 0 || [llength $registers] == 0} {
      judge 0 "$unit: [llength $own] register clusters and [llength $registers] registers, nothing to measure"
      continue
    }
    set largest 0.0
    set far 0
    set farthest ""
    foreach inst $registers {
      set point [centre $inst]
      set nearest [tcl::mathfunc::min {*}[lmap item $own {distance $point $item}]]
      if {$nearest > 50.0} {
        incr far
      }
      if {$nearest > $largest} {
        set largest $nearest
        set farthest "[$inst getName] [xy $point]"
      }
    }
    say [format "%-8s %-16s %9d %9d %14.1f %9d  %s" $unit $prefix [llength $own] [llength $registers] $largest $far $farthest]
  }
  lappend finished 6

  # 7. Time the read path at the slow corner
  say ""
  say "7. Setup slack of the read path, func mode, slow corner with parasitics and OCV"
  # Check that the parasitics are this database's: every net they hold
  # must be in it
  set names [dict create]
  foreach net [$block getNets] {
    dict set names [string map {\\ ""} [$net getName]] 1
  }
  set name_map [dict create]
  set spef_nets 0
  set foreign {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line match index name]} {
      dict set name_map *$index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line match name]} {
      incr spef_nets
      if {[dict exists $name_map $name]} {
        set name [dict get $name_map $name]
      }
      if {![dict exists $names [string map {\\ ""} $name]]} {
        lappend foreign $name
      }
    }
  }
  close $channel
  judge [expr {$spef_nets > 0 && [llength $foreign] == 0}] \
    "$spef_nets nets in the parasitics, [llength $foreign] of them not in the database[expr {[llength $foreign] ? ", first [lindex $foreign 0]" : ""}]"

  read_sdc $sdc
  read_spef $spef
  set_timing_derate -early [lindex $timing(derate) 0]
  set_timing_derate -late [lindex $timing(derate) 1]
  say "derate [lindex $timing(derate) 0] early, [lindex $timing(derate) 1] late"

  # Count the nets that the parasitics miss. A net that carries a spare pin
  # is only counted, because spares added to a database after its extraction
  # miss exactly those.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set kept_missing {}
  set spare_missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line match name]} {
      continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
    } elseif {[regexp {^(.+)/([^/]+)$} $name match inst_name pin_name]
        && [$block findInst $inst_name] ne "NULL" && [[$block findInst $inst_name] findITerm $pin_name] ne "NULL"} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      error "no pin or port $name, which the timer lists without parasitics"
    }
    if {$net eq "NULL"} {
      continue
    }
    lassign [net_loads $net] loads net_diodes
    if {[llength $loads] == 0} {
      continue
    }
    set spare_pins [string match spare_* [$net getName]]
    foreach load $loads {
      if {![string match *dbBTerm* $load] && [is_spare [$load getInst]]} {
        set spare_pins 1
      }
    }
    if {$spare_pins} {
      incr spare_missing
    } else {
      lappend kept_missing [$net getName]
    }
  }
  set kept_missing [lsort -unique $kept_missing]
  say "$spare_missing loaded nets with spare pins lack parasitics in whole or in part"
  judge [expr {[llength $kept_missing] == 0}] "[llength $kept_missing] other loaded nets without parasitics[expr {[llength $kept_missing] ? ", first [lindex $kept_missing 0]" : ""}]"

  proc worst_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }

  set slacks {}
  if {$level eq "str_lane"} {
    say "endpoints: every cfg_rdata output port, and the register that drives it (its D pin)"
    say [format "%-14s %10s  %-36s %10s" port "slack (ns)" "register" "D slack (ns)"]
    set ports [lsort -dictionary [lmap port [get_ports cfg_rdata*] {get_full_name $port}]]
    judge [expr {[llength $ports] > 0}] "[llength $ports] cfg_rdata ports"
    set register_slacks {}
    foreach port $ports {
      set port_slack [worst_slack [get_ports $port]]
      set source [chain_before [[$block findBTerm $port] getNet]]
      if {$source eq ""} {
        judge 0 "$port: no register drives it through buffers"
        continue
      }
      set register_slack [worst_slack [sta::db_to_sta_pin [$source findITerm D]]]
      if {$port_slack eq "" || $register_slack eq ""} {
        judge 0 "$port: no timed path to the port or to [$source getName]"
        continue
      }
      lappend slacks [lindex $port_slack 0]
      lappend register_slacks [lindex $register_slack 0]
      say [format "%-14s %+10.3f  %-36s %+10.3f" $port [lindex $port_slack 0] [$source getName] [lindex $register_slack 0]]
    }
    if {[llength $slacks] > 0} {
      say [format "smallest: %+.3f ns at a cfg_rdata port, %+.3f ns into a register that drives one" \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$register_slacks]]
    }
  } else {
    say "the top has no cfg_rdata port: its read path runs from the lanes' cfg_rdata pins into u_pkt_decoder.answer_data, reported here at each register's D pin"
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match {u_pkt_decoder.answer_data*} [$inst getName]] && [is_register $inst]} {
        lappend registers $inst
      }
    }
    judge [expr {[llength $registers] > 0}] "[llength $registers] answer_data registers"
    say [format "%-44s %10s  %s" register "slack (ns)" startpoint]
    foreach inst [lsort -dictionary -index 0 [lmap inst $registers {list [$inst getName] $inst}]] {
      set slack [worst_slack [sta::db_to_sta_pin [[lindex $inst 1] findITerm D]]]
      if {$slack eq ""} {
        judge 0 "[lindex $inst 0]: no timed path to its D pin"
        continue
      }
      lappend slacks [lindex $slack 0]
      say [format "%-44s %+10.3f  %s" [lindex $inst 0] {*}$slack]
    }
    if {[llength $slacks] > 0} {
      say [format "smallest: %+.3f ns" [tcl::mathfunc::min {*}$slacks]]
    }
  }
  judge [expr {[llength $slacks] > 0}] "[llength $slacks] read path endpoints timed"
  lappend finished 7
} message]} {
  puts $::errorInfo
  say "cannot run: $message"
}
finish
