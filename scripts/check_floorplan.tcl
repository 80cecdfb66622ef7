# Floorplan and scan check

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
set block_name [flow_env FLOW_BLOCK]
source [file join $::env(FLOW_ROOT) $block_name setup.tcl]
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE)
  : [file join [flow_env FLOW_RESULTS] 3_place.odb]}]

# targets of the plan
set target(utilization)   0.52
set target(util_low)      0.50
set target(util_high)     0.60
set target(plain_channel) 30.0
set target(gate_reach)    30.0
set target(chain_length)  1000
set target(lane) {
  north {win_* tone_* eq_* cfg_* scan_in* scan_out* scan_en test_mode clk_core rst_core_n}
  south {afe_* clk_smp rst_smp_n}
  chains {clk_smp 1 clk_core 9}
  first_chain 0
  top_signal_layer Metal5
  supply_layer TopMetal1
}
set target(top) {
  north {fft_* scan_in* scan_out*}
  east {dmp_* pkt_*}
  south {afe* clk_smp rst_smp_n}
  west {clk_core rst_core_n scan_* test_mode}
  chains {clk_core 4}
  first_chain 40
  top_signal_layer TopMetal1
  supply_layer TopMetal2
}
set target(top_aspect) 1.6
set target(aspect_tolerance) 0.03

set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "check: pass  $item  $detail"
  } else {
    puts "check: FAIL  $item  $detail"
    incr failures
  }
}

puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set goals [dict get [array get target] [expr {$block_name eq "str_lane" ? "lane" : "top"}]]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# utilization of the core
lassign [cell_areas] cell_area macro_area
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$floorplan(utilization) == $target(utilization)}] "utilization setting" \
  "$floorplan(utilization), plan $target(utilization)"
if {$block_name eq "str_lane"} {
  result [expr {$utilization >= $target(util_low) && $utilization <= $target(util_high)}] "placed utilization" \
    [format "%.1f%%, within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(util_low)}] [expr {100 * $target(util_high)}]]
}

# macros inside the core, apart, and clear of cells within their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc halo_of {macro} {
  global floorplan
  if {[info exists floorplan(block_halo)] && ![string match RM_* [[$macro getMaster] getName]]} {
    return [dbu $floorplan(block_halo)]
  }
  return [dbu $floorplan(halo)]
}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside "macro inside core" "[plain_name $macro] at [box_microns $box]"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      result 0 "macros apart" "[plain_name $macro] overlaps [plain_name $other]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [halo_of $macro]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
      && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "check: [plain_name $inst] lies within the halo of [plain_name $macro]"
      }
    }
  }
}
result [expr {$intruders == 0}] "halo keep-outs" "$intruders cells within the halo of a macro"

# channels free of rows beside macros stay narrow
proc rows_in {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
foreach macro $macros {
  set box [$macro getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$core xMin]}] [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
    east [expr {[$core xMax] - [$box xMax]}] [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
    south [expr {[$box yMin] - [$core yMin]}] [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
    north [expr {[$core yMax] - [$box yMax]}] [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
  foreach {side gap band} $gaps {
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro} {
        continue
      }
      switch $side {
        west {set overlap [expr {[$other_box xMax] <= [$box xMin] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]; set distance [expr {[$box xMin] - [$other_box xMax]}]}
        east {set overlap [expr {[$other_box xMin] >= [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]; set distance [expr {[$other_box xMin] - [$box xMax]}]}
        south {set overlap [expr {[$other_box yMax] <= [$box yMin] && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]; set distance [expr {[$box yMin] - [$other_box yMax]}]}
        north {set overlap [expr {[$other_box yMin] >= [$box yMax] && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]; set distance [expr {[$other_box yMin] - [$box yMax]}]}
      }
      if {$overlap && $distance < $gap} {
        set gap $distance
      }
    }
    if {$gap <= 0} {
      continue
    }
    lassign $band x0 y0 x1 y1
    set x0 [expr {min($x0, $x1)}]
    set y0 [expr {min($y0, $y1)}]
    if {$side in {west east}} {
      set band [list [expr {$side eq "west" ? [$box xMin] - $gap : [$box xMax]}] [$box yMin] [expr {$side eq "west" ? [$box xMin] : [$box xMax] + $gap}] [$box yMax]]
    } else {
      set band [list [$box xMin] [expr {$side eq "south" ? [$box yMin] - $gap : [$box yMax]}] [$box xMax] [expr {$side eq "south" ? [$box yMin] : [$box yMax] + $gap}]]
    }
    if {![rows_in {*}$band]} {
      result [expr {[microns $gap] < $target(plain_channel)}] "plain channel" \
        [format "%s of %s, %.1f um" $side [plain_name $macro] [microns $gap]]
    }
  }
}

# ports on their sides, supply pins on the grid's top layer
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}
set misplaced 0
set unsided 0
set top_signal_level [[$tech findLayer [dict get $goals top_signal_layer]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    result [expr {[lsort -unique $layers] eq [list [dict get $goals supply_layer]]}] "supply pins" \
      "$name on [lsort -unique $layers]"
    continue
  }
  set wanted {}
  foreach side {north south east west} {
    if {![dict exists $goals $side]} {
      continue
    }
    foreach pattern [dict get $goals $side] {
      if {[string match $pattern $name]} {
        lappend wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    incr unsided
    puts "check: port $name has no side in the plan"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr misplaced
    puts "check: port $name is not placed"
    continue
  }
  set side [port_side $bterm]
  if {$side ni $wanted} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "check: port $name is on the $side edge, planned [join $wanted { or }]"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
        incr high_pins
      }
    }
  }
}
result [expr {$misplaced == 0 && $unsided == 0}] "pin sides" "$misplaced ports off their side, $unsided without one"
result [expr {$high_pins == 0}] "pin layers" "$high_pins pin shapes above [dict get $goals top_signal_layer]"

# routing layers of the flow
set route_top [lindex [split $route(layers) -] end]
result [expr {$route_top eq [dict get $goals top_signal_layer]}] "routing layers" \
  "signals $route(layers), plan up to [dict get $goals top_signal_layer]"
result [expr {$route(supply_layer) eq [dict get $goals supply_layer]}] "supply layer" \
  "$route(supply_layer), plan [dict get $goals supply_layer]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
      incr high_wires
      break
    }
  }
}
result [expr {$high_wires == 0}] "routed layers" "$high_wires signal nets with wires above [dict get $goals top_signal_layer]"

# centre of a macro's signal pins
proc pin_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

if {$block_name eq "str_lane"} {
  # tap store standing on the east edge, pins toward the equalizer (DR-11)
  set tap_store [lindex [insts_of_master RM_IHPSG13_1P_256x64_*] 0]
  set box [$tap_store getBBox]
  lassign [pin_centre $tap_store] pin_x pin_y
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  result [expr {[$tap_store getOrient] eq "R270"}] "tap store orientation" "[$tap_store getOrient] (DEF E is R270)"
  result [expr {$pin_x < $centre_x}] "tap store pins west" \
    [format "pin centre %.1f um, macro centre %.1f um" [microns $pin_x] [microns $centre_x]]
  result [expr {[$core xMax] - [$box xMax] < [dbu $target(plain_channel)]}] "tap store on east edge" \
    [format "%.1f um from the core edge" [microns [expr {[$core xMax] - [$box xMax]}]]]

  # delay line at the south, pins facing north
  set delay_line [lindex [insts_of_master RM_IHPSG13_1P_256x48_*] 0]
  set box [$delay_line getBBox]
  lassign [pin_centre $delay_line] pin_x pin_y
  result [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2.0 && [$box yMin] - [$core yMin] < [dbu $target(plain_channel)]}] \
    "delay line south, pins north" [format "%s, pins at %.1f um, macro %.1f to %.1f um" [$delay_line getOrient] \
    [microns $pin_y] [microns [$box yMin]] [microns [$box yMax]]]

  # both clock gates beside the clock pin
  set clock_pin [[$block findBTerm $pins(clock_north)] getBBox]
  foreach pattern [list $clocks(entry_gate) $clocks(corr_gate)] {
    set gate [find_inst $platform(clock_gate) $pattern]
    set box [$gate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax] - [$clock_pin xMin] - [$clock_pin xMax]) / 2.0)
      + abs(([$box yMin] + [$box yMax] - [$clock_pin yMin] - [$clock_pin yMax]) / 2.0)}]
    result [expr {[microns $distance] <= $target(gate_reach)}] "clock gate site" \
      [format "%s %.1f um from %s" [plain_name $gate] [microns $distance] $pins(clock_north)]
  }
}

# scan: every register a scan flop, chains of one clock each
set plain_registers 0
foreach {plain twin} $platform(scan_twin) {
  incr plain_registers [llength [insts_of_master $plain]]
}
result [expr {$plain_registers == 0}] "scan flops" "$plain_registers registers without scan"

# scan pins and ports reached from a net through buffers and inverters, with
# the number of inversions on the way
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list pin $iterm $parity]
        continue
      }
      set inverter [expr {[string match *inv* [$master getName]] && [llength [input_pins $inst]] == 1}]
      if {[is_buffer $inst] || $inverter} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ $inverter}]]
          }
        }
      }
    }
  }
  return $loads
}

set index [dict get $goals first_chain]
set in_chains 0
set bad_chains 0
foreach {clock count} [dict get $goals chains] {
  for {set piece 0} {$piece < $count} {incr piece} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      result 0 "scan chain $index" "no port scan_in\[$index\]"
      incr index
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks_seen {}
    set last ""
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "a fork or an open end after [llength $loads] loads"
        break
      }
      lassign [lindex $loads 0] kind load parity
      if {$parity} {
        set end "an inverted link"
        break
      }
      if {$kind eq "port"} {
        set end [$load getName]
        break
      }
      set last [$load getInst]
      incr length
      lappend clocks_seen [clock_root [$last findITerm CLK]]
      if {$length > 2 * $target(chain_length)} {
        set end "a loop"
        break
      }
      set net [[$last findITerm Q] getNet]
    }
    set clocks_seen [lsort -unique $clocks_seen]
    set ok [expr {$end eq "scan_out\[$index\]" && $clocks_seen eq [list $clock] && $length <= $target(chain_length)
      && $last ne "" && ![is_first_stage $last $scan(first_stage)]}]
    result $ok "scan chain $index" [format "%d flops on %s, ends at %s, last %s" $length \
      [join $clocks_seen ,] $end [expr {$last eq "" ? "-" : [plain_name $last]}]]
    incr in_chains $length
    incr index
  }
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
result [expr {$index == $scan_ports}] "scan ports" "chains [dict get $goals first_chain] to [expr {$index - 1}] planned, $scan_ports scan_in ports"
set scan_flops 0
set enable_missing 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      incr enable_missing
    }
  }
}
result [expr {$in_chains == $scan_flops}] "registers in chains" "$in_chains of $scan_flops scan flops"

# scan_en through a buffer tree to every test enable
set enable_net [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
    incr direct
  }
}
lassign [report_scan_enable scan_en] levels sinks
result [expr {$enable_missing == 0 && $direct <= 8 && $sinks >= $scan_flops}] "scan enable tree" \
  "$sinks pins in $levels levels, $direct on the port net, $enable_missing flops without it"

# every instance named apart from the nets and ports, so the netlist can be written
set clashes [name_clashes]
result [expr {[llength $clashes] == 0}] "netlist names" \
  "[llength $clashes] instances named as a net or port[expr {[llength $clashes] ? ", first [lindex $clashes 0]" : ""}]"

if {$block_name eq "str_top"} {
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set channel $floorplan(channel)

  # lanes in a row along the south, west to east in lane order
  set lanes {}
  foreach name [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq "str_lane" ? [$inst getName] : [continue]}}]] {
    lappend lanes [$block findInst $name]
  }
  set previous ""
  set lane_top 0
  set in_row [expr {[llength $lanes] == 4}]
  foreach lane $lanes {
    set box [$lane getBBox]
    set lane_top [expr {max($lane_top, [microns [$box yMax]])}]
    if {[microns [$box yMin]] - [microns [$core yMin]] > $target(plain_channel)} {
      set in_row 0
    }
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
      set in_row 0
    }
    set previous $lane
  }
  result $in_row "lanes along the south" "[llength $lanes] lanes, west to east [join [lmap lane $lanes {plain_name $lane}] {, }]"

  # die aspect and the top region's area and utilization (DR-12)
  set aspect [expr {$die_width / $die_height}]
  result [expr {abs($aspect / $target(top_aspect) - 1) <= $target(aspect_tolerance)}] "die aspect" \
    [format "%.2f x %.2f um, %.3f:1, plan %.1f:1" $die_width $die_height $aspect $target(top_aspect)]
  set region_bottom [expr {$lane_top + $channel}]
  set region_top [expr {$die_height - $channel}]
  set region_area [expr {($die_width - 2 * $channel) * ($region_top - $region_bottom)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "str_lane" || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box yMin]] >= $region_bottom - $channel} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set region_utilization [expr {$used / $region_area}]
  result [expr {$region_utilization >= $target(util_low) - 0.05 && $region_utilization <= $target(util_high)}] \
    "top region" [format "%.0f um2, %.1f%% utilized, within %.0f%% to %.0f%%" $region_area \
    [expr {100 * $region_utilization}] [expr {100 * ($target(util_low) - 0.05)}] [expr {100 * $target(util_high)}]]

  # each lane's banks in its column, facing the channel between the rows
  foreach bank $macros {
    if {![string match RM_* [[$bank getMaster] getName]]} {
      continue
    }
    set box [$bank getBBox]
    regexp {reorder(\d+)} [plain_name $bank] match index
    set lane_box [[lindex $lanes $index] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [pin_centre $bank] pin_x pin_y
    set upper [expr {[microns $centre_y] > ($region_bottom + $region_top) / 2}]
    set facing [expr {$upper ? $pin_y < $centre_y : $pin_y > $centre_y}]
    set wanted [expr {$upper ? "R0" : "MX"}]
    result [expr {$centre_x > [$lane_box xMin] && $centre_x < [$lane_box xMax] && $facing && [$bank getOrient] eq $wanted}] \
      "bank site" [format "%s %s in the column of %s, pins toward the channel: %s" [plain_name $bank] \
      [$bank getOrient] [plain_name [lindex $lanes $index]] [expr {$facing ? "yes" : "no"}]]
  }

  # clock entries at the middle of the west and south edges
  set clock_box [[$block findBTerm clk_core] getBBox]
  set sample_box [[$block findBTerm clk_smp] getBBox]
  set clock_off [expr {abs([microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]] - $die_height / 2) / $die_height}]
  set sample_off [expr {abs([microns [expr {([$sample_box xMin] + [$sample_box xMax]) / 2}]] - $die_width / 2) / $die_width}]
  result [expr {$clock_off < 0.05}] "clk_core mid west" [format "%.1f%% of the height from the middle" [expr {100 * $clock_off}]]
  result [expr {$sample_off < 0.05}] "clk_smp mid south" [format "%.1f%% of the width from the middle" [expr {100 * $sample_off}]]
}

puts "check_floorplan: $block_name, $failures failures"
if {$failures > 0} {
  exit 1
}
