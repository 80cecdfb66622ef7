# Metal-only changes from spare cells

set rewire(nets) [dict create]
set rewire(used) {}
set rewire(log) {}

proc rewire_note {text} {
  global rewire
  puts "rewire: $text"
  lappend rewire(log) $text
}

proc rewire_block {} {
  return [ord::get_db_block]
}

proc rewire_touch {net} {
  global rewire
  dict set rewire(nets) [$net getName] 1
}

proc rewire_inst {name} {
  set inst [[rewire_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[rewire_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "rewire: no instance $name"
  }
  return $inst
}

proc rewire_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rewire_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc rewire_um {point} {
  return [format "%.1f %.1f" [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

proc rewire_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc rewire_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc rewire_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net at the input of a buffer chain, so that buffered copies of a signal
# can be told apart from other signals
proc rewire_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [rewire_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Pin of a load nearest a point
proc rewire_nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [rewire_distance [rewire_centre [$iterm getInst]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A spare gate is free while every input is on a tie net and no output
# drives anything. A spare flop sits in a scan chain, so it is free while
# its data input is tied.
proc spare_is_free {inst} {
  global rewire
  if {[lsearch -exact $rewire(used) [$inst getName]] >= 0} {
    return 0
  }
  if {[string match *dfrbpq* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low* [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [rewire_loads $net]] > 0} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Clusters whose free spares cover the roles asked for, nearest first:
# list of {distance cluster}. With a second point, the distance is the way
# from the first point through the cluster to the second.
proc spare_clusters_near {pattern point roles {through ""}} {
  set members [dict create]
  foreach inst [[rewire_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_($pattern)_(\[a-z\]+)\[0-9\]+\$" $name -> cluster role]} {
      continue
    }
    if {[spare_is_free $inst]} {
      dict lappend members $cluster $role $inst
    }
  }
  set found {}
  dict for {cluster list} $members {
    set counts [dict create]
    set centre {0 0}
    set count 0
    foreach {role inst} $list {
      dict incr counts $role
      lassign [rewire_centre $inst] x y
      set centre [list [expr {[lindex $centre 0] + $x}] [expr {[lindex $centre 1] + $y}]]
      incr count
    }
    set enough 1
    foreach role [lsort -unique $roles] {
      set wanted [llength [lsearch -all -exact $roles $role]]
      if {![dict exists $counts $role] || [dict get $counts $role] < $wanted} {
        set enough 0
      }
    }
    if {$enough} {
      set centre [list [expr {[lindex $centre 0] / $count}] [expr {[lindex $centre 1] / $count}]]
      set distance [rewire_distance $centre $point]
      if {$through ne ""} {
        incr distance [rewire_distance $centre $through]
      }
      lappend found [list $distance $cluster]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Take the free spare of a role in a cluster that lies nearest a point
proc spare_take {cluster role point} {
  global rewire
  set best ""
  foreach inst [[rewire_block] getInsts] {
    if {![regexp "^spare_${cluster}_${role}\[0-9\]+\$" [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    set distance [rewire_distance [rewire_centre $inst] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "rewire: no free $role in spare cluster $cluster"
  }
  lappend rewire(used) [$best getName]
  rewire_note "takes [$best getName] ([[$best getMaster] getName]) at [rewire_um [rewire_centre $best]] um"
  return $best
}

# Move an input pin off its net, a tie net of a spare as a rule, onto
# another net. The tie cell and its other loads stay as they are.
proc rewire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rewire: no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    rewire_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  rewire_touch $net
  set loads [llength [rewire_loads $net]]
  rewire_note "[$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName] (fanout $loads)"
  return $old
}

# Drive a new net from a spare's output
proc rewire_output {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    if {[llength [rewire_loads [$iterm getNet]]] > 0} {
      error "rewire: [$inst getName]/$pin drives [[$iterm getNet] getName] already"
    }
    set net [$iterm getNet]
  } else {
    set net [odb::dbNet_create [rewire_block] $name]
    if {$net eq "NULL"} {
      error "rewire: net $name exists already"
    }
    $iterm connect $net
  }
  rewire_touch $net
  return $net
}

# Move every load of a net onto another net
proc rewire_loads_to {from to} {
  set moved {}
  foreach iterm [rewire_loads $from] {
    $iterm disconnect
    $iterm connect $to
    lappend moved [rewire_pin_name $iterm]
  }
  rewire_touch $from
  rewire_touch $to
  rewire_note "loads of [$from getName] moved to [$to getName]: [join $moved {, }]"
}

# Nets in the forward cone of a pin through logic, up to a depth, each with
# its depth and the count of inversions on the way
proc rewire_forward {net depth_limit} {
  set found [dict create [$net getName] {0 0}]
  set front [list [list $net 0 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net depth inversions
      if {$depth >= $depth_limit} {
        continue
      }
      foreach iterm [rewire_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {sdfrbpq|dfrbpq|slgcp|lgcp|dly} $master]} {
          continue
        }
        set driver ""
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set driver $pin
          }
        }
        if {$driver eq ""} {
          continue
        }
        set out [$driver getNet]
        set flips [expr {$inversions + [rewire_inverts $master]}]
        if {![dict exists $found [$out getName]]} {
          dict set found [$out getName] [list [expr {$depth + 1}] $flips]
          lappend next [list $out [expr {$depth + 1}] $flips]
        }
      }
    }
    set front $next
  }
  return $found
}

# Inverting logic cells of the kit: nand, nor, and-or-invert, inverters
proc rewire_inverts {master} {
  if {[regexp {^sg13g2_(nand|nor|inv|a21oi|a22oi|a221oi|o21ai|a21boi|xnor)} $master]} {
    return 1
  }
  if {[regexp {^sg13g2_(and|or|buf|a21o|a22o|o21a|mux|xor)} $master]} {
    return 0
  }
  error "rewire: polarity of $master unknown"
}

# The first net where the forward cones of several nets meet, with the
# inversions from the first net to it
proc rewire_merge {nets depth_limit} {
  set cones {}
  foreach net $nets {
    lappend cones [rewire_forward $net $depth_limit]
  }
  set best ""
  dict for {name entry} [lindex $cones 0] {
    set deepest [lindex $entry 0]
    set common 1
    foreach cone [lrange $cones 1 end] {
      if {![dict exists $cone $name]} {
        set common 0
        break
      }
      set deepest [expr {max($deepest, [lindex [dict get $cone $name] 0])}]
    }
    if {$common && ($best eq "" || $deepest < $best_depth)} {
      set best $name
      set best_depth $deepest
      set best_flips [lindex $entry 1]
    }
  }
  if {$best eq ""} {
    error "rewire: the cones of [join [lmap net $nets {$net getName}] {, }] do not meet within $depth_limit gates"
  }
  return [list [[rewire_block] findNet $best] $best_flips]
}

# The other pin of the AND term that a pin sits in
proc rewire_partner {iterm} {
  set pairs {A1 A2 A2 A1 B1 B2 B2 B1 A B B A}
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp {^sg13g2_(a22oi|a21oi|a21o|a22o|nand2|and2)_} $master] || ![dict exists $pairs $pin]} {
    return ""
  }
  if {[regexp {a21} $master] && $pin in {B1}} {
    return ""
  }
  return [[[$iterm getInst] findITerm [dict get $pairs $pin]] getNet]
}

# The register that synthesis made of an RTL register bit
proc rewire_register {name} {
  foreach inst [[rewire_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [string match *dfrbpq* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "rewire: no register $name"
}

proc rewire_q {name} {
  return [[[rewire_register $name] findITerm Q] getNet]
}

# Gates in the fan-in of a net up to a depth
proc rewire_backward {net depth_limit} {
  set found {}
  set front [list $net]
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set next {}
    foreach net $front {
      set driver [rewire_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {dfrbpq|slgcp|lgcp} [[$inst getMaster] getName]] || [lsearch -exact $found $inst] >= 0} {
        continue
      }
      lappend found $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# The net that meets a copy of a signal at a two-input gate in a fan-in
proc rewire_beside {net signal depth_limit} {
  foreach inst [rewire_backward $net $depth_limit] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 2} {
      continue
    }
    foreach {first second} [list {*}$inputs {*}[lreverse $inputs]] {
      if {[rewire_root $first] eq $signal} {
        return $second
      }
    }
  }
  error "rewire: no gate in the fan-in of [$net getName] takes [$signal getName]"
}

# Report of the change
proc rewire_report {file} {
  global rewire
  set channel [open $file w]
  puts $channel [join $rewire(log) \n]
  puts $channel "spares used [llength $rewire(used)]: [join $rewire(used) {, }]"
  puts $channel "nets touched [dict size $rewire(nets)]: [join [dict keys $rewire(nets)] {, }]"
  close $channel
}
