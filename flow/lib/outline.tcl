# Die and partition outline

# Lane width that makes the die the given aspect, with lanes in a row along
# the south and the top region under the north edge; the lane's core keeps
# its area and the margins come on top
proc solve_lane_width {core_area top_area channel aspect margins} {
  lassign $margins bottom top left right
  set low [expr {sqrt($core_area) / 4}]
  set high [expr {sqrt($core_area) * 4}]
  for {set step 0} {$step < 100} {incr step} {
    set width [expr {($low + $high) / 2}]
    set height [expr {$core_area / ($width - $left - $right) + $bottom + $top}]
    set die [die_from_lane $width $height $top_area $channel]
    lassign $die die_width die_height
    if {$die_width > $aspect * $die_height} {
      set high $width
    } else {
      set low $width
    }
  }
  return $width
}

# Die of four lanes, their channels and the top region
proc die_from_lane {lane_width lane_height top_area channel} {
  set die_width [expr {4 * $lane_width + 5 * $channel}]
  set top_height [expr {$top_area / ($die_width - 2 * $channel)}]
  set die_height [expr {$lane_height + $top_height + 3 * $channel}]
  return [list $die_width $die_height $top_height]
}

proc format_area {value} {
  return [format "%.0f" $value]
}
