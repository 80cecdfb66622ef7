# Flat timing across the hierarchy

source [file join $::env(FLOW_ROOT) lib platform.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  global mode corner
  puts "flat timing: FAIL, $mode mode at the $corner corner: $message"
  exit 1
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set sdc_dir [setting FLAT_SDC_DIR]
set report [setting FLAT_REPORT]
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# With FLAT_BLOCK_LIBERTY the block is timed by its Liberty view instead, as
# the top's own sign-off times it
set by_views [expr {[info exists ::env(FLAT_BLOCK_LIBERTY)] && $::env(FLAT_BLOCK_LIBERTY) ne ""}]
if {$by_views} {
  set block_liberty $::env(FLAT_BLOCK_LIBERTY)
  set block_lef [setting FLAT_BLOCK_LEF]
  set inputs [list $top_netlist $top_spef $block_liberty $block_lef]
} else {
  set block_netlist [setting FLAT_BLOCK_NETLIST]
  set block_spef [setting FLAT_BLOCK_SPEF]
  set inputs [list $top_netlist $top_spef $block_netlist $block_spef]
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

# Read technology, cells and SRAMs of one corner
if {![info exists platform(corner,$corner)]} {
  stop "no corner $corner in the platform settings"
}
lassign $platform(corner,$corner) cell_lib sram_suffix
read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
read_liberty [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
foreach sram $srams {
  read_lef [file join $platform(sram_lef) $sram.lef]
  read_liberty [file join $platform(sram_lib) ${sram}_$sram_suffix.lib]
}

# Link the top with every copy of the block as its own netlist, or with its view
if {$by_views} {
  puts "flat timing: $mode mode, $corner corner, $top from $top_netlist, $block by its view $block_liberty"
  read_lef $block_lef
  read_liberty $block_liberty
  read_verilog $top_netlist
  link_design $top
} else {
  puts "flat timing: $mode mode, $corner corner, $top from $top_netlist, $block from $block_netlist"
  read_verilog $top_netlist
  read_verilog $block_netlist
  link_design -hier $top
}
set copies {}
set handle [open $top_netlist]
while {[gets $handle line] >= 0} {
  if {[regexp "^\\s*$block\\s+(\\S+)\\s*\\(" $line -> instance]} {
    lappend copies [string trimleft $instance \\]
  }
}
close $handle
if {[llength $copies] == 0} {
  stop "$top_netlist places no $block"
}
puts "flat timing: $block placed as [join $copies {, }]"

# Annotate the top's wires, then each copy's below its instance
read_spef $top_spef
if {$by_views} {
  puts "flat timing: parasitics from $top_spef"
} else {
  foreach instance $copies {
    read_spef -path $instance $block_spef
  }
  puts "flat timing: parasitics from $top_spef and, for each copy, $block_spef"
}

# Time the top's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc [file join $sdc_dir $top.$mode.sdc]
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_smp} {
  puts [format "flat timing: mean arrival of %s over its registers %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Bound the block's crossings, which only its netlist shows, as the top's
# final constraints do
if {!$by_views} {
  set flat_sdc [file join $sdc_dir ${top}_flat.sdc]
  if {![file exists $flat_sdc]} {
    stop "no file $flat_sdc"
  }
  read_sdc $flat_sdc
  foreach {launch capture} {clk_smp clk_core clk_core clk_smp} {
    set bounded 0
    set unbounded 0
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        incr bounded
      } else {
        incr unbounded
      }
    }
    puts "flat timing: $launch to $capture, $bounded endpoints bounded by ${top}_flat.sdc, $unbounded not"
    if {$unbounded > 0} {
      stop "$unbounded endpoints from $launch to $capture without a bound"
    }
    if {$launch eq "clk_smp" && $bounded == 0} {
      stop "no path from clk_smp to clk_core, so the crossings were not found"
    }
  }
}

# Count the loaded nets that no parasitics reach, leaving out outputs that
# drive nothing (the idle read port of each two-port bank)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    incr unannotated
  } else {
    incr unloaded
  }
}
puts "flat timing: $unannotated loaded nets without parasitics, $unloaded unannotated nets that drive nothing"

# Judge setup and hold, recovery, removal and clock gating with them
proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 4}
  if {![regexp {worst slack (max|min) (\S+)} $text -> found value]} {
    stop "no $side slack in: $text"
  }
  return $value
}
proc total {side} {
  with_output_to_variable text {report_tns -$side -digits 4}
  if {![regexp {tns (max|min) (\S+)} $text -> found value]} {
    stop "no $side total in: $text"
  }
  return $value
}
set setup [worst max]
set hold [worst min]
set setup_total [total max]
set hold_total [total min]
set failing_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set failing_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# Keep the worst paths of each side for the record
with_output_to_variable setup_paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
with_output_to_variable hold_paths {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
set handle [open $report w]
puts $handle $annotation
puts $handle $setup_paths
puts $handle $hold_paths
close $handle

# List the output ports that miss a hold margin, for the top's ECO
if {[info exists ::env(FLAT_HOLD_LIST)]} {
  set margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0.0}]
  set handle [open $::env(FLAT_HOLD_LIST) w]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {[get_ports -quiet $name] ne ""} {
      puts $handle [format "%s %.4f" $name [expr {[$path slack] * 1e9}]]
    }
  }
  close $handle
}

# Endpoints for comparing the views with flat timing. A path that ends inside
# a copy of the block is keyed by the block's pin that it enters, which is
# the endpoint of the same path when the block is timed by its view.
proc path_key {path_end} {
  global copies
  set end [get_full_name [$path_end pin]]
  set inside ""
  foreach instance $copies {
    if {[string match "$instance/*" $end] && [llength [split [string range $end [string length $instance/] end] /]] > 1} {
      set inside $instance
    }
  }
  if {$inside eq ""} {
    return $end
  }
  # the net of the first pin inside is named after the block's port
  foreach pin [[$path_end path] pins] {
    if {[string match "$inside/*" [get_full_name $pin]]} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[get_pins -quiet $net] ne ""} {
        return $net
      }
      break
    }
  }
  return $end
}
set sides {setup max hold min}
if {[info exists ::env(FLAT_KEYS_OUT)]} {
  set handle [open $::env(FLAT_KEYS_OUT) w]
  foreach {side delay} $sides {
    # the three worst paths that a session by the views also times: paths
    # inside one copy of the block are left to the block's own sign-off
    set kept 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      set key [path_key $path]
      if {[llength [split $key /]] > 2} {
        continue
      }
      puts $handle [format "%s %s %.4f" $side $key [expr {[$path slack] * 1e9}]]
      if {[incr kept] == 3} {
        break
      }
    }
  }
  close $handle
}
if {[info exists ::env(FLAT_KEYS_IN)]} {
  set handle [open $::env(FLAT_KEYS_IN)]
  while {[gets $handle line] >= 0} {
    lassign [split [string trim $line]] side key
    set delay [dict get $sides $side]
    set pin [get_pins -quiet $key]
    if {$pin eq ""} {
      set pin [get_ports -quiet $key]
    }
    if {$pin eq ""} {
      puts "flat timing: key $side $key no pin"
      continue
    }
    set found [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
    with_output_to_variable text {report_checks -path_delay $delay -through $pin -format full_clock_expanded -digits 3}
    set keyed [open $report.keys a]
    puts $keyed $text
    close $keyed
    if {$found eq ""} {
      puts "flat timing: key $side $key no path"
    } else {
      puts [format "flat timing: key %s %s %.4f" $side $key [expr {[[lindex $found 0] slack] * 1e9}]]
    }
  }
  close $handle
}

# Reset pins at the slews of a view's table
# Each line of FLAT_RESET_POINTS names a reset port, its clock and the two
# slews. The slack of the rising reset against the reset bound is the bound
# that the top leaves at its pin, which the view's arc gives as its negative.
# The slews hold only with constraints that set no driving cell.
if {[info exists ::env(FLAT_RESET_POINTS)]} {
  set handle [open $::env(FLAT_RESET_POINTS)]
  while {[gets $handle line] >= 0} {
    lassign $line pin clock clock_slew reset_slew
    set port [get_ports -quiet $pin]
    if {$port eq "" || [get_clocks -quiet $clock] eq ""} {
      puts "flat timing: reset $pin $clock_slew $reset_slew no port or clock"
      continue
    }
    set_input_transition $clock_slew [get_ports $clock]
    set_input_transition $reset_slew $port
    set found [find_timing_paths -rise_from $port -to [get_clocks $clock] -path_delay max -group_path_count 1 -sort_by_slack]
    if {$found eq ""} {
      puts "flat timing: reset $pin $clock_slew $reset_slew no path"
    } else {
      set path [lindex $found 0]
      puts [format "flat timing: reset %s %s %s %.4f %s" $pin $clock_slew $reset_slew [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    }
  }
  close $handle
}

set summary [format "%s mode at the %s corner: setup WNS %.3f ns, TNS %.3f ns, %d endpoints below 0; hold WNS %.3f ns, TNS %.3f ns, %d endpoints below 0" \
  $mode $corner $setup $setup_total $failing_setup $hold $hold_total $failing_hold]
if {$unannotated > 0} {
  puts "flat timing: FAIL, $unannotated loaded nets have no parasitics, see $report"
  puts "flat timing: FAIL, $summary"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL, $summary"
  exit 1
}
puts "flat timing: PASS, $summary"
