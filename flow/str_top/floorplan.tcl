# Top floorplan

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib outline.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
source [file join $::env(FLOW_ROOT) str_top trunk.tcl]
set_thread_count $design(threads)

# read the synthesized netlist on the lane's abstract
read_libraries slow
read_verilog [flow_env FLOW_NETLIST]
link_design $design(name)
read_sdc [flow_env FLOW_SDC]
source $platform(rc_file)
set db [ord::get_db]
set block [ord::get_db_block]

# order the lanes and their banks by lane number
lassign $floorplan(lanes) lane_master lane_pattern
set lanes {}
foreach name [lsort -dictionary [lmap inst [insts_of_master $lane_master] {$inst getName}]] {
  lappend lanes [$block findInst $name]
}
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
lassign $floorplan(banks) bank_master bank_pattern
set banks [insts_of_master $bank_master]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# size the top region from the top's own cells with their scan growth
lassign [cell_areas] cell_area block_area cell_count
set bank_area [expr {[llength $banks] * $bank_width * $bank_height}]
set scan_growth 0.0
set register_count 0
foreach {plain twin} $platform(scan_twin) {
  set growth [expr {[microns [[$db findMaster $twin] getWidth]] - [microns [[$db findMaster $plain] getWidth]]}]
  set count [llength [insts_of_master $plain]]
  set scan_growth [expr {$scan_growth + $count * $growth * $platform(row_height)}]
  incr register_count $count
}
set top_cells [expr {$cell_area + $scan_growth}]
set top_area [expr {($top_cells + $bank_area) / $floorplan(utilization)}]

# lanes in a row along the south with a channel each side; the die keeps its
# aspect, and the top region takes the height that is left
set channel $floorplan(channel)
set die_width [snap [expr {4 * $lane_width + 5 * $channel}] $platform(site_width)]
set needed_height [expr {$lane_height + 3 * $channel + $top_area / ($die_width - 2 * $channel)}]
set die_height [snap [expr {max($die_width / $floorplan(aspect), $needed_height)}] $platform(row_height)]
set lane_y [snap $channel $platform(row_height)]
set region_bottom [expr {$lane_y + $lane_height + $channel}]
set region_top [expr {$die_height - $channel}]
set region_area [expr {($die_width - 2 * $channel) * ($region_top - $region_bottom)}]
set region_utilization [expr {($top_cells + $bank_area) / $region_area}]

set derivation [list \
  "lane abstract             [format %.2f $lane_width] x [format %.2f $lane_height] um" \
  "top cells                 [format %8d $cell_count] cells  [format %10.0f $cell_area] um2" \
  "scan growth               [format %8d $register_count] flops  [format %10.0f $scan_growth] um2" \
  "reorder banks             [format %8d [llength $banks]] banks  [format %10.0f $bank_area] um2" \
  "top region at [format %.0f%% [expr {100 * $floorplan(utilization)}]]                   [format %10.0f $top_area] um2" \
  "die width                 4 lanes and 5 channels of $channel um, [format %.2f $die_width] um" \
  "die height                [format %.2f $die_height] um ([format %.2f $needed_height] um needed), aspect [format %.3f [expr {$die_width / $die_height}]]" \
  "top region                [format %.2f [expr {$die_width - 2 * $channel}]] x [format %.2f [expr {$region_top - $region_bottom}]] um, [format %.0f $region_area] um2, [format %.1f%% [expr {100 * $region_utilization}]] utilized" \
]
set channel_file [open [report_file outline.rpt] w]
foreach line $derivation {
  puts "outline: $line"
  puts $channel_file $line
}
close $channel_file

# make the outline and rows
lassign $floorplan(core_margin) margin_bottom margin_top margin_left margin_right
initialize_floorplan -site $platform(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
make_platform_tracks

# place the lanes west to east, each above its own AFE pins
set lane_x {}
foreach lane $lanes {
  set x [snap [expr {$channel + [llength $lane_x] * ($lane_width + $channel)}] $platform(site_width)]
  $lane setOrient R0
  $lane setLocation [dbu $x] [dbu $lane_y]
  $lane setPlacementStatus FIRM
  lappend lane_x $x
  puts [format "floorplan: %-10s at %.2f %.2f" [plain_name $lane] $x $lane_y]
}

# put each lane's two banks at the west side of its column, facing the logic
# channel between the rows. The strip left east of the last pair holds the
# east units over the full height of the region. The lower row stands off
# the region's bottom, since the lanes' interface pins lie under it and their
# wires leave sideways below it.
set lower_bank_y [expr {ceil(($region_bottom + $floorplan(pin_escape)) / 0.42) * 0.42}]
set lower_bank_top [expr {$lower_bank_y + $bank_height}]
foreach bank $banks {
  if {![regexp {reorder(\d+)} [plain_name $bank] match index]} {
    error "floorplan: [plain_name $bank] belongs to no lane"
  }
  set x [snap [lindex $lane_x $index] $platform(site_width)]
  if {[string match $floorplan(upper_bank) [plain_name $bank]]} {
    set y [expr {floor(($region_top - $bank_height) / 0.42) * 0.42}]
    set orient R0
  } else {
    set y $lower_bank_y
    set orient MX
  }
  place_macro -macro_name [$bank getName] -orientation $orient -location [list $x $y]
  $bank setPlacementStatus FIRM
  puts [format "floorplan: %-28s %s at %.2f %.2f" [plain_name $bank] $orient $x $y]
}

# keep rows a little off the lanes, and the banks' halos clear
cut_rows -halo_width_x $floorplan(block_halo) -halo_width_y $floorplan(block_halo)
set halo $floorplan(halo)
foreach bank $banks {
  set box [$bank getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# leave the channels around the lanes to buffers: soft blockages keep the
# logic out but let the trunk, the trees and repairs in
set lane_top [expr {$lane_y + $lane_height}]
create_blockage -soft -region [list 0 0 $die_width $lane_y]
create_blockage -soft -region [list 0 $lane_top $die_width $region_bottom]
foreach x [concat 0 [lmap x $lane_x {expr {$x + $lane_width}}]] {
  set right [expr {min($x + $channel, $die_width)}]
  if {$right - $x > 1.0} {
    create_blockage -soft -region [list $x $lane_y $right $lane_top]
  }
}

# make every register of the top a scan flop before the grid is built, and
# before the groups below, since the swap makes each register anew and a new
# instance belongs to no group
scan_replace scan_en

# hold the packet decoder and tone merge at the east end of the logic
# channel, near their ports, and each reorder in its own lane's column.
# Synthesis keeps only register names, so the logic that feeds a unit's
# registers joins them by connectivity; logic that feeds two units stays free,
# or one unit would pull the other's paths across the die.
set channel_bottom [expr {$lower_bank_top + $halo}]
set channel_top [expr {$region_top - $bank_height - $halo}]
set units [list east_units $floorplan(east_units)]
foreach lane $lanes {
  regexp {(\d+)$} [plain_name $lane] match index
  foreach unit $floorplan(column_units) {
    lappend units $unit$index [list "$unit$index.*"]
  }
}
set cones [dict create]
set owners [dict create]
foreach {name patterns} $units {
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        lappend registers $inst
        break
      }
    }
  }
  # with the gates that synthesis made of the registers' enables
  set gates [dict create]
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$clock_pin getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [[$gate getMaster] getName] eq $platform(clock_gate)
        && ![string match $trunk(gate) [plain_name $gate]]} {
        dict set gates [$gate getName] $gate
      }
    }
  }
  dict set cones $name [concat [add_input_cones $registers] [dict values $gates]]
  foreach inst [dict get $cones $name] {
    dict lappend owners [$inst getName] $name
  }
}

proc group_area {name} {
  global cones owners platform
  set cells {}
  set area 0.0
  foreach inst [dict get $cones $name] {
    set master [$inst getMaster]
    # the regional clock gates keep the sites that the trunk plan gives
    # them; the gates that synthesis made of enables join their registers
    if {[llength [lsort -unique [dict get $owners [$inst getName]]]] > 1 || [$master isBlock]
      || ([$master getName] eq $platform(clock_gate) && [string match $::trunk(gate) [plain_name $inst]])} {
      continue
    }
    lappend cells $inst
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

proc make_group {name boxes} {
  lassign [group_area $name] cells area
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  set region_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
    puts [format "floorplan: %s box %.0f, %.0f to %.0f, %.0f um" $name $x0 $y0 $x1 $y1]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells of %s, %.0f%% full" [llength $cells] $name [expr {100 * $area / $region_area}]]
}

# give the east units the strip east of the last bank pair, and as much of
# the logic channel west of it as their area needs at the set density
set east_right [expr {$die_width - $channel}]
set strip_left [expr {[tcl::mathfunc::max {*}[lmap bank $banks {microns [[$bank getBBox] xMax]}]] + $halo}]
set strip_area [expr {($east_right - $strip_left) * ($region_top - $region_bottom)}]
set east_area [expr {[lindex [group_area east_units] 1] / $floorplan(east_density)}]
set east_left [expr {$strip_left - max(0.0, $east_area - $strip_area) / ($channel_top - $channel_bottom)}]
set east_boxes [list [list $strip_left $region_bottom $east_right $region_top]]
if {$east_left < $strip_left} {
  lappend east_boxes [list $east_left $channel_bottom $strip_left $channel_top]
}
make_group east_units $east_boxes
foreach lane $lanes x $lane_x {
  regexp {(\d+)$} [plain_name $lane] match index
  set right [expr {min($x + $lane_width, $east_left - $platform(site_width))}]
  foreach unit $floorplan(column_units) {
    if {$floorplan(column_regions)} {
      make_group $unit$index [list [list $x $channel_bottom $right $channel_top]]
    }
  }
}

# put the AFE pins under the lanes' own AFE pins
set vertical $pins(layer_vertical)
set horizontal $pins(layer_horizontal)
foreach lane $lanes x $lane_x {
  regexp {(\d+)$} [plain_name $lane] match index
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match afe_* $pin]} {
      continue
    }
    set port [string map [list afe_ afe${index}_] $pin]
    set box [$iterm getBBox]
    place_pin -pin_name $port -layer $vertical -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0] \
      -force_to_die_boundary
  }
}

# fix the clock pins: clk_core mid west, clk_smp mid south
set clock_y [snap [expr {$die_height / 2}] 0.42]
set sample_x [snap [expr {$die_width / 2}] $platform(site_width)]
place_pin -pin_name $pins(clock_west) -layer $horizontal -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name $pins(clock_south) -layer $vertical -location [list $sample_x 0] -force_to_die_boundary
foreach name $pins(beside_clock_west) offset {4.2} {
  place_pin -pin_name $name -layer $horizontal -location [list 0 [expr {$clock_y + $offset}]] -force_to_die_boundary
}
foreach name $pins(beside_clock_south) offset {4.8} {
  place_pin -pin_name $name -layer $vertical -location [list [expr {$sample_x + $offset}] 0] -force_to_die_boundary
}

# put the remaining pins by side
set fixed [concat $pins(clock_west) $pins(clock_south) $pins(beside_clock_west) $pins(beside_clock_south)]
foreach bterm [$block getBTerms] {
  if {[string match afe* [$bterm getName]]} {
    lappend fixed [$bterm getName]
  }
}
# each lane's scan ports go above its column, next to the lane's own scan pins
set keepout $pins(edge_keepout)
set lane_chains [llength [lsearch -all -glob [lmap term [[[lindex $lanes 0] getMaster] getMTerms] {$term getName}] scan_in*]]
foreach lane $lanes x $lane_x {
  regexp {(\d+)$} [plain_name $lane] match index
  set names {}
  for {set chain [expr {$lane_chains * $index}]} {$chain < $lane_chains * ($index + 1)} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names $names -region top:$x-[expr {$x + $lane_width}]
  lappend fixed {*}$names
}
set_io_pin_constraint -pin_names [port_names $pins(north) $fixed] -region top:$keepout-[expr {$die_width - $keepout}]
set_io_pin_constraint -pin_names [port_names $pins(east) $fixed] -region right:$region_bottom-[expr {$die_height - $keepout}]
set_io_pin_constraint -pin_names [port_names $pins(west) $fixed] -region left:$keepout-[expr {$die_height - $keepout}]
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks

# plan the clk_core trunk and write its table
set channel_row [expr {$lane_top + $floorplan(block_halo) + $platform(row_height) / 2}]
set plan [build_trunk $lanes $lane_x $channel_row \
  [expr {$lower_bank_top + $halo + $platform(row_height)}] \
  [expr {($lower_bank_top + $region_top - $bank_height) / 2}]]
write_trunk_plan $plan [report_file clock_plan.rst]

save_stage 1_floorplan
