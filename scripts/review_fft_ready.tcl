# Timing from fft_smp_ready

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]

set corner [flow_env REVIEW_CORNER]
set results [flow_env REVIEW_RESULTS]
set port fft_smp_ready
set allowed {^u_fft_arbiter\.(fft_smp_data|fft_smp_valid|valid_copy|skid_data|skid_valid)(\[[0-9]+\])?\$}
set output_bits 48

proc fail {message} {
  puts "review fft_smp_ready: FAIL, $message"
  exit 1
}

foreach file [list final.odb str_top_$corner.spef] {
  if {![file exists [file join $results $file]]} {
    fail "$corner: no $file in $results"
  }
}

# load the routed top at one corner, the lanes' view of that corner included
set design(blocks) [string map [list _slow.lib _$corner.lib] $design(blocks)]
read_libraries $corner
read_db [file join $results final.odb]
set ::clock_tree_built 1
read_sdc [flow_env REVIEW_SDC]
set_propagated_clock [all_clocks]
read_spef [file join $results str_top_$corner.spef]
puts "review fft_smp_ready: $corner corner, routed top from $results"

# Follow the port's net through every gate to the pins that end its cone
set block [ord::get_db_block]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  fail "$corner: the top has no port $port"
}
set pending [list [$bterm getNet]]
set seen [dict create]
set cone_ends {}
set gates 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach other [$net getBTerms] {
    if {[$other getName] ne $port} {
      lappend cone_ends "port [$other getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend cone_ends "[plain_name $inst] [[$iterm getMTerm] getName]"
      continue
    }
    incr gates
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set cone_ends [lsort -unique $cone_ends]
puts "review fft_smp_ready: the cone passes $gates gates and ends at [llength $cone_ends] pins"

# Registers clocked by a gate that synthesis made of an enable, through the
# buffer behind it
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [plain_name $inst]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Accept only the load enables of the output and skid registers and of their
# valid flags: their data pins, or the enable of a gate that clocks only them
set strays {}
set loaded [dict create]
foreach end $cone_ends {
  lassign $end name pin
  set inst [expr {$name eq "port" ? "NULL" : [$block findInst $name]}]
  if {$inst ne "NULL" && $pin eq "GATE" && [[$inst getMaster] getName] eq $platform(clock_gate)} {
    set registers [gated_registers $inst]
    if {[llength $registers] == 0} {
      lappend strays "$name/$pin (clocks no register)"
    }
    foreach register $registers {
      if {[regexp $allowed $register match group]} {
        dict set loaded $register $group
      } else {
        lappend strays "$name/$pin (clocks $register)"
      }
    }
  } elseif {$name eq "port" || $pin ne "D" || ![regexp $allowed $name match group]} {
    lappend strays "$name/$pin"
  } else {
    dict set loaded $name $group
  }
}
set groups [dict create]
foreach group [dict values $loaded] {
  dict incr groups $group
}

# time setup and hold from the port, and list the ends that timing reaches
file mkdir [flow_env REVIEW_OUT]
set report [file join [flow_env REVIEW_OUT] fft_ready_$corner.rpt]
report_checks -from [get_ports $port] -path_delay max -fields {slew cap fanout} -digits 3 > $report
report_checks -from [get_ports $port] -path_delay min -fields {slew cap fanout} -digits 3 >> $report
report_checks -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -unconstrained -format end -digits 3 >> $report
set worst {}
set timed_ends {}
foreach delay {max min} {
  set path_ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
    -endpoint_path_count 1 -unconstrained]
  set slack ""
  set endpoint ""
  foreach path_end $path_ends {
    set pin [get_full_name [$path_end pin]]
    lappend timed_ends $pin
    if {[$path_end is_unconstrained]} {
      lappend strays "$pin (unconstrained)"
      continue
    }
    set value [sta::time_sta_ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint $pin
    }
  }
  if {$slack eq ""} {
    fail "$corner: no $delay path from $port"
  }
  dict set worst $delay [list $slack $endpoint]
}
set timed_ends [lsort -unique $timed_ends]

# compare the timed ends with the netlist's
set cone_pins [lsort [lmap end $cone_ends {join $end /}]]
if {$timed_ends ne $cone_pins} {
  lappend strays "timing reaches [llength $timed_ends] pins against [llength $cone_pins] in the netlist"
}

lassign [dict get $worst max] setup setup_end
lassign [dict get $worst min] hold hold_end
set reached [join [lmap {group count} $groups {format "%s %d" $group $count}] ", "]
puts [format "review fft_smp_ready: %s setup %+.3f ns at %s, hold %+.3f ns at %s" $corner $setup $setup_end $hold $hold_end]
puts "review fft_smp_ready: registers reached: $reached"
puts "review fft_smp_ready: paths in $report"

# judge the cone, every output bit and the slacks
if {[llength $strays] > 0} {
  fail "$corner: $port reaches [llength $strays] pins beyond the load enables, first [join [lrange $strays 0 4] {, }]"
}
if {![dict exists $groups fft_smp_data] || [dict get $groups fft_smp_data] != $output_bits || ![dict exists $groups fft_smp_valid]} {
  fail "$corner: $port does not reach all $output_bits output bits and fft_smp_valid ($reached)"
}
if {$setup < 0 || $hold < 0} {
  fail [format "%s: setup %+.3f ns, hold %+.3f ns" $corner $setup $hold]
}
puts "review fft_smp_ready: PASS, $corner: $port reaches only the output and skid registers' load enables ($reached), setup and hold met"
