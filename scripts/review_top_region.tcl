# Top region area and utilization

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]

set stage [flow_env REVIEW_STAGE]
set database [flow_env REVIEW_DATABASE]
set start_target [expr {100.0 * $floorplan(utilization)}]
set start_tolerance 0.5
set placement_density [expr {100.0 * $place(density)}]

proc fail {message} {
  puts "review top region: FAIL, $message"
  exit 1
}

if {![file exists $database]} {
  fail "$stage: no database $database"
}
foreach lef [list $platform(tech_lef) $platform(cell_lef) [file join $platform(sram_lef) [lindex $design(srams) 0].lef] \
  [lindex $design(blocks) 0]] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# bound the region above the lanes and their channel, one channel inside
# the die's other edges
set die [$block getDieArea]
set lanes [insts_of_master [lindex $floorplan(lanes) 0]]
if {[llength $lanes] == 0} {
  fail "$stage: no lane in $database"
}
set lane_top 0.0
foreach lane $lanes {
  set lane_top [expr {max($lane_top, [microns [[$lane getBBox] yMax]])}]
}
set left $floorplan(channel)
set right [expr {[microns [$die xMax]] - $floorplan(channel)}]
set bottom [expr {$lane_top + $floorplan(channel)}]
set top [expr {[microns [$die yMax]] - $floorplan(channel)}]
set region_area [expr {($right - $left) * ($top - $bottom)}]
puts [format "review top region: %s, die %.2f x %.2f um, region %.2f x %.2f um from y %.2f, %.3f mm2" $stage \
  [microns [$die dx]] [microns [$die dy]] [expr {$right - $left}] [expr {$top - $bottom}] $bottom [expr {$region_area / 1e6}]]

# Count the top's cells and banks, fill and the lanes left out. Placed cells
# are split by where they stand, since trunk, H and diode cells sit in the
# channels outside the region.
set bank_area 0.0
set inside_area 0.0
set outside_area 0.0
set inside 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [lsearch -exact $lanes $inst] >= 0} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
    continue
  }
  set box [$inst getBBox]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {[$inst isPlaced] && ($y < $bottom || $y > $top)} {
    set outside_area [expr {$outside_area + $area}]
    incr outside
  } else {
    set inside_area [expr {$inside_area + $area}]
    incr inside
  }
}
set all_area [expr {$bank_area + $inside_area + $outside_area}]
set utilization [expr {100.0 * $all_area / $region_area}]
set inside_utilization [expr {100.0 * ($bank_area + $inside_area) / $region_area}]
set needed [expr {$all_area / ($start_target / 100.0)}]
puts [format "review top region: %s, banks %.0f um2, %d cells of %.0f um2 in the region and %d of %.0f um2 in the channels" \
  $stage $bank_area $inside $inside_area $outside $outside_area]
puts [format "review top region: %s, utilization %.2f%% with every top cell, %.2f%% with those in the region; %.3f mm2 needed at %.0f%%" \
  $stage $utilization $inside_utilization [expr {$needed / 1e6}] $start_target]

# Hold the start to the plan's density, and the routed region to no more
# than the density that placement spreads cells to
if {$stage eq "start"} {
  if {abs($utilization - $start_target) > $start_tolerance} {
    fail [format "start at %.2f%%, not within %.1f points of %.0f%%" $utilization $start_tolerance $start_target]
  }
  puts [format "review top region: PASS, start at %.2f%%, within %.1f points of %.0f%%" $utilization $start_tolerance $start_target]
} else {
  if {$utilization > $placement_density} {
    fail [format "%s at %.2f%%, above the placement density of %.0f%%" $stage $utilization $placement_density]
  }
  puts [format "review top region: PASS, %s at %.2f%%, %+.2f points from the %.0f%% start and within the placement density of %.0f%%" \
    $stage $utilization [expr {$utilization - $start_target}] $start_target $placement_density]
}
