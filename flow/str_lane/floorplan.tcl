# Lane floorplan

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib outline.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
set_thread_count $design(threads)

# read the synthesized netlist
read_libraries slow
read_verilog [flow_env FLOW_NETLIST]
link_design $design(name)
read_sdc [flow_env FLOW_SDC]
source $platform(rc_file)
set db [ord::get_db]
set block [ord::get_db_block]

# add the scan growth to the synthesized area
lassign [cell_areas] cell_area sram_area cell_count
set scan_growth 0.0
set register_count 0
foreach {plain twin} $platform(scan_twin) {
  set plain_master [$db findMaster $plain]
  set twin_master [$db findMaster $twin]
  set growth [expr {[microns [$twin_master getWidth]] - [microns [$plain_master getWidth]]}]
  set count [llength [insts_of_master $plain]]
  set scan_growth [expr {$scan_growth + $count * $growth * $platform(row_height)}]
  incr register_count $count
}
set core_area [expr {($cell_area + $scan_growth + $sram_area) / $floorplan(utilization)}]

# size the top region from the top's synthesized cells, read from its netlist
# by master, or from the top's planned cell count at the lane's mean cell size
lassign $floorplan(top_srams) bank_master bank_count
read_lef [file join $platform(sram_lef) $bank_master.lef]
set bank [$db findMaster $bank_master]
set bank_area [expr {[microns [$bank getWidth]] * [microns [$bank getHeight]]}]
set top_netlist [expr {[info exists ::env(FLOW_TOP_NETLIST)] ? $::env(FLOW_TOP_NETLIST) : ""}]
if {[file exists $top_netlist]} {
  set top_cells 0
  set top_cell_area 0.0
  set twins [dict create {*}$platform(scan_twin)]
  set channel [open $top_netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s} $line match name] || [set master [$db findMaster $name]] eq "NULL"} {
      continue
    }
    if {[dict exists $twins $name]} {
      set master [$db findMaster [dict get $twins $name]]
    }
    set top_cell_area [expr {$top_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr top_cells
  }
  close $channel
  set top_source "$top_cells cells of the top's netlist with scan"
} else {
  set top_cells $floorplan(top_cells)
  set top_cell_area [expr {$top_cells * ($cell_area + $scan_growth) / $cell_count}]
  set top_source "$top_cells planned cells at the lane's mean size"
}
set top_area [expr {($top_cell_area + $bank_count * $bank_area) / $floorplan(utilization)}]

# solve the lane width for the die's aspect
set channel $floorplan(channel)
set width [solve_lane_width $core_area $top_area $channel $floorplan(aspect) $floorplan(core_margin)]
lassign $floorplan(core_margin) margin_bottom margin_top margin_left margin_right
set core_width [snap [expr {$width - $margin_left - $margin_right}] $platform(site_width)]
set core_height [snap [expr {$core_area / $core_width}] $platform(row_height)]
set die_width [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

lassign [die_from_lane $die_width $die_height $top_area $channel] chip_width chip_height top_height

set derivation [list \
  "standard cells            [format %8d $cell_count] cells  [format %10.0f $cell_area] um2" \
  "scan growth               [format %8d $register_count] flops  [format %10.0f $scan_growth] um2" \
  "SRAMs                                    [format %10.0f $sram_area] um2" \
  "core at [format %.0f%% [expr {100 * $floorplan(utilization)}]] utilization               [format %10.0f $core_area] um2" \
  "top region           $top_source, [format %.0f $top_cell_area] um2, and $bank_count banks at [format %.0f%% [expr {100 * $floorplan(utilization)}]]: [format %.0f $top_area] um2" \
  "die [format %.2f $floorplan(aspect)]:1 with $channel um channels gives a lane width of [format %.1f $width] um" \
  "lane outline              [format %.2f $die_width] x [format %.2f $die_height] um  ([format %.0f [expr {$die_width * $die_height}]] um2)" \
  "core                      [format %.2f $core_width] x [format %.2f $core_height] um, [format %.1f%% [expr {100 * ($cell_area + $scan_growth + $sram_area) / ($core_width * $core_height)}]] utilized after scan" \
  "die estimate              [format %.0f $chip_width] x [format %.0f $chip_height] um, top region [format %.0f $top_height] um high" \
]
set channel_file [open [report_file outline.rpt] w]
foreach line $derivation {
  puts "outline: $line"
  puts $channel_file $line
}
close $channel_file

# make the outline and rows
initialize_floorplan -site $platform(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
make_platform_tracks
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# place the delay line flush with the south-west corner, pins facing north
lassign $floorplan(delay_line) pattern orient
set delay_line [lindex [insts_of_master $pattern] 0]
place_macro -macro_name [$delay_line getName] -orientation $orient \
  -location [list $core_left $core_bottom]

# stand the tap store along the east edge under the north edge, pins facing west
lassign $floorplan(tap_store) pattern orient
set tap_store [lindex [insts_of_master $pattern] 0]
set tap_master [$tap_store getMaster]
set standing_width [microns [$tap_master getHeight]]
set standing_height [microns [$tap_master getWidth]]
set tap_x [expr {floor(($core_right - $standing_width) / $platform(site_width)) * $platform(site_width)}]
set tap_y [expr {floor(($core_top - $standing_height) / 0.42) * 0.42}]
place_macro -macro_name [$tap_store getName] -orientation $orient -location [list $tap_x $tap_y]

foreach macro [list $delay_line $tap_store] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "floorplan: %-40s %s at %.2f %.2f to %.2f %.2f" [plain_name $macro] [$macro getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# keep rows off the macros' halos
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# fix the clock pins where the trunk and the sample tree arrive
set delay_box [$delay_line getBBox]
set south_begin [expr {[microns [$delay_box xMax]] + $floorplan(halo)}]
set south_end [expr {$die_width - $pins(edge_keepout)}]
set north_begin $pins(edge_keepout)
set north_end [expr {$tap_x - $floorplan(halo)}]
set clock_x [snap [expr {$die_width / 2}] $platform(site_width)]
set sample_x [snap [expr {($south_begin + $south_end) / 2}] $platform(site_width)]
place_pin -pin_name $pins(clock_north) -layer $pins(layer) -location [list $clock_x $die_height] -force_to_die_boundary
place_pin -pin_name $pins(clock_south) -layer $pins(layer) -location [list $sample_x 0] -force_to_die_boundary
foreach name $pins(beside_clock) offset [lrange {4.0 -4.0 8.0 -8.0} 0 [llength $pins(beside_clock)]-1] {
  place_pin -pin_name $name -layer $pins(layer) -location [list [expr {$clock_x + $offset}] $die_height] -force_to_die_boundary
}

# put the remaining pins by side
set fixed [concat $pins(clock_north) $pins(clock_south) $pins(beside_clock)]
set north_names [port_names $pins(north) $fixed]
set south_names [port_names $pins(south) $fixed]
set sided [concat $north_names $south_names $fixed]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $sided [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "floorplan: port [$bterm getName] has no side"
  }
}
set_io_pin_constraint -pin_names $north_names -region top:$north_begin-$north_end
set_io_pin_constraint -pin_names $south_names -region bottom:$south_begin-$south_end
place_pins -hor_layers Metal3 -ver_layers $pins(layer) -min_distance 2 -min_distance_in_tracks

# put both gates beside the clock pin
set entry_gate [find_inst $platform(clock_gate) $clocks(entry_gate)]
set corr_gate [find_inst $platform(clock_gate) $clocks(corr_gate)]
set gate_y [expr {$core_top - 2 * $platform(row_height)}]
place_on_row $entry_gate [expr {$clock_x - 8}] $gate_y
place_on_row $corr_gate [expr {$clock_x + 4}] $gate_y
set sites [open [report_file clock_sites.rpt] w]
puts $sites "pin $pins(clock_north) $clock_x $die_height"
foreach gate [list $entry_gate $corr_gate] {
  set box [$gate getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  puts $sites "gate [plain_name $gate] [format %.2f $x] [format %.2f $y]"
  puts [format "floorplan: %s at %.2f %.2f, %.1f um from the clock pin" [plain_name $gate] $x $y \
    [expr {abs($x - $clock_x) + abs($die_height - $y)}]]
}
close $sites

# make every register a scan flop before the grid is built
scan_replace scan_en

save_stage 1_floorplan
