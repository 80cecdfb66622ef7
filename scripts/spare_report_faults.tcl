# Planted spare faults

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) lib scan.tcl]

set fault [flow_env SPARE_FAULT]
read_db [flow_env SPARE_DB]
set block [ord::get_db_block]
set units {regs u_regs framer u_framer decoder u_pkt_decoder}

proc stop {message} {
  puts "spare faults: FAIL, $::fault: $message"
  exit 1
}

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no cell $name"
  }
  return $inst
}

# Reset root above a net, through buffers
proc root_of {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set driver [net_driver [[lindex [input_pins [$driver getInst]] 0] getNet]]
  }
  return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
}

# Find the first cluster of each kind
set logic ""
set register ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_l\d\d)_} $name match cluster] && ($logic eq "" || $cluster < $logic)} {
    set logic $cluster
  }
  if {[regexp {^(spare_r([a-z]+?)\d+)_} $name match cluster unit] && ($register eq "" || $cluster < $register)} {
    set register $cluster
    set register_unit $unit
  }
}
if {$logic eq "" || $register eq ""} {
  stop "the database has no logic or no register cluster"
}

switch -- $fault {
  untied_input {
    # Free one input of a logic spare
    [[spare ${logic}_nand0] findITerm A] disconnect
    puts "spare faults: $fault: ${logic}_nand0/A taken off its tie net"
  }
  loaded_output {
    # Load a spare output with a kept cell's input
    set output [[spare ${logic}_nor0] findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${logic}_nor0_out]
      $output connect $net
    }
    set victim ""
    foreach inst [insts_of_master sg13g2_nand2_1] {
      if {![string match spare_* [$inst getName]]} {
        set victim [$inst findITerm A]
        break
      }
    }
    if {$victim eq ""} {
      stop "no kept nand2 to load the output with"
    }
    $victim disconnect
    $victim connect $net
    puts "spare faults: $fault: ${logic}_nor0/Y now drives [[$victim getInst] getName]/A"
  }
  tie_fanout {
    # Move tied pins onto one tie net until it is over the limit
    set tie_net [[[spare ${logic}_tie0] findITerm L_LO] getNet]
    set index 1
    while {[llength [$tie_net getITerms]] - 1 <= 8} {
      set tie [$block findInst ${logic}_tie$index]
      if {$tie eq "NULL"} {
        stop "${logic} has too few tied pins"
      }
      set other [[$tie findITerm L_LO] getNet]
      foreach iterm [$other getITerms] {
        if {[$iterm isInputSignal] && [llength [$tie_net getITerms]] - 1 <= 8} {
          $iterm disconnect
          $iterm connect $tie_net
        }
      }
      incr index
    }
    puts "spare faults: $fault: ${logic}_tie0 now drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
  }
  other_reset - other_reset_leaf {
    # Hang the reset buffer on a leaf of another unit's reset tree, of
    # another root where there is one, or of the same root
    set prefix [dict get $units $register_unit]
    set own_root [root_of [[lindex [input_pins [spare ${register}_rstbuf]] 0] getNet]]
    set choice ""
    foreach inst [$block getInsts] {
      set pin [$inst findITerm RESET_B]
      if {$pin eq "NULL" || [string match $prefix.* [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set net [$pin getNet]
      if {[is_constant $net]} {
        continue
      }
      set own 0
      foreach iterm [$net getITerms] {
        if {[string match $prefix.* [[$iterm getInst] getName]]} {
          set own 1
        }
      }
      if {$own} {
        continue
      }
      set score [expr {([root_of $net] ne $own_root) == ($fault eq "other_reset")}]
      if {$choice eq "" || $score > [lindex $choice 0]} {
        set choice [list $score $net [$inst getName]]
      }
    }
    if {$choice eq ""} {
      stop "no reset net of another unit"
    }
    set input [lindex [input_pins [spare ${register}_rstbuf]] 0]
    $input disconnect
    $input connect [lindex $choice 1]
    puts "spare faults: $fault: ${register}_rstbuf/A moved to [[lindex $choice 1] getName], the reset of [lindex $choice 2]"
  }
  default {
    stop "no such fault"
  }
}
write_db [flow_env SPARE_FAULT_DB]
