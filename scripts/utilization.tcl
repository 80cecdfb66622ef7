# Utilization of one level at one stage

source [file join $::env(FLOW_ROOT) lib common.tcl]

set level [flow_env UTIL_LEVEL]
set stage [flow_env UTIL_STAGE]
set database [flow_env UTIL_DATABASE]
set start_target 52.0
set start_tolerance 0.5

if {![file exists $database]} {
  puts "utilization: FAIL, $level $stage: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Count cells and macros, leaving out fill and the hardened lanes
set cells 0
set cell_area 0.0
set macro_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isFiller]} {
    continue
  } elseif {[$master getName] eq "str_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# The top's region lies above the lanes' row and its channel, inside one
# channel of the die's other edges
if {$level eq "str_top"} {
  if {[llength $lanes] == 0} {
    puts "utilization: FAIL, $level $stage: no lane in $database"
    exit 1
  }
  source [file join $::env(FLOW_ROOT) str_top setup.tcl]
  set channel $floorplan(channel)
  set die [$block getDieArea]
  set lane_top 0.0
  foreach lane $lanes {
    set lane_top [expr {max($lane_top, [microns [[$lane getBBox] yMax]])}]
  }
  set region_height [expr {[microns [$die yMax]] - $channel - ($lane_top + $channel)}]
  set region_area [expr {([microns [$die dx]] - 2 * $channel) * $region_height}]
  set name "top region"
} else {
  set region_area $core_area
  set name "core"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $region_area}]
set figure [format "%s %s: %d cells of %.0f um2 and macros of %.0f um2 in a %s of %.0f um2, %.2f%%" \
  $level $stage $cells $cell_area $macro_area $name $region_area $utilization]

# The start must hold the plan's density, later stages are reported
if {$stage eq "start"} {
  if {abs($utilization - $start_target) > $start_tolerance} {
    puts "utilization: FAIL, $figure, not within $start_tolerance points of $start_target%"
    exit 1
  }
  puts "utilization: PASS, $figure, within $start_tolerance points of $start_target%"
} else {
  puts [format "utilization: %s, %+.2f points from the %.0f%% start" $figure [expr {$utilization - $start_target}] $start_target]
}
