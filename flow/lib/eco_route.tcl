# Routing of the nets that an ECO touched

# Route the touched nets again with every other wire left to the router's
# incremental repair, then mend antennas, with diodes or, for a metal-only
# change, only with jumps to a higher layer, so that no cell is added.
# Returns the count of nets whose wires were taken off.
proc eco_route_touched {nets tag diode antenna_margin {metal_only 0}} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco route: $tag reroutes $rerouted nets"
  global_route -end_incremental
  detailed_route -output_drc [report_file ${tag}_route.drc.rpt] -verbose 1

  # mend antennas of the rerouted nets
  set violations [check_antennas -report_file [report_file $tag.antenna.rpt]]
  puts "eco route: $tag antenna violations $violations"
  if {$violations > 0} {
    if {$metal_only} {
      repair_antennas $diode -jumper_only -ratio_margin $antenna_margin
    } else {
      repair_antennas $diode -ratio_margin $antenna_margin
    }
    detailed_route -output_drc [report_file ${tag}_antenna_route.drc.rpt] -verbose 1
    set violations [check_antennas -report_file [report_file ${tag}_after.antenna.rpt]]
    puts "eco route: $tag antenna violations after repair $violations"
  }
  return $rerouted
}
