# Scan shift simulation

# Usage: tclsh scripts/scan_shift.tcl [-hold PORT=VALUE]... WORK_DIR TOP NETLIST...
# with the simulator command in SCAN_SIMULATOR and the cell Liberty in SCAN_LIBERTY

proc fail {message} {
  puts "scan_shift: FAIL, $message"
  exit 1
}

set held {}
while {[lindex $argv 0] eq "-hold"} {
  if {![regexp {^(\w+)=([01])$} [lindex $argv 1] -> port value]} {
    fail "-hold takes PORT=0 or PORT=1, not '[lindex $argv 1]'"
  }
  dict set held $port $value
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 3} {
  fail "usage: scan_shift.tcl \[-hold PORT=VALUE\]... WORK_DIR TOP NETLIST..."
}
set netlists [lassign $argv work top]
foreach name {SCAN_SIMULATOR SCAN_LIBERTY PDK_ROOT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
}
set tb_file [file normalize [file join [file dirname [info script]] scan_shift_tb.sv]]
file mkdir $work
set work [file normalize $work]
set cycles [expr {[info exists env(SCAN_CYCLES)] ? $env(SCAN_CYCLES) : 2000}]
set min_compared 200
puts "scan_shift: $top from [join $netlists {, }]"

# Write the cell models from the Liberty file
set models [file join $work cells.v]
puts "scan_shift: cell models from [file tail $env(SCAN_LIBERTY)]"
if {[catch {exec env TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $env(SCAN_LIBERTY); write_verilog -noattr $models" 2>@1} message]} {
  fail "cell models not written: $message"
}

# Take the flops from the models, which read_liberty writes with edge processes
set flop_cells {}
set module ""
set handle [open $models]
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+(\w+)} $line -> name]} {
    set module $name
  } elseif {[string match "*always @(posedge*" $line] || [string match "*always @(negedge*" $line]} {
    dict set flop_cells $module 1
  }
}
close $handle
if {[dict size $flop_cells] == 0} {
  fail "no flip-flop among the cell models"
}

# Add the clock gate, whose latch read_liberty leaves out
set gate [file join $work clock_gate_cells.v]
set handle [open $gate w]
puts $handle {module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule}
close $handle

# Count registers and instances of each module of the netlists
set ports {}
set found_top 0
foreach netlist $netlists {
  set handle [open $netlist]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      dict set registers $module 0
      dict set children $module {}
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {$module eq $top && [regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range high low port]} {
      set width [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
      lappend ports [list $direction $width $port]
      set found_top 1
      continue
    }
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell instance]} {
      if {[dict exists $flop_cells $cell]} {
        dict incr registers $module
      } elseif {![string match sg13g2_* $cell] && ![string match RM_IHPSG13_* $cell]} {
        dict lappend children $module $cell
      }
    }
  }
  close $handle
}
if {!$found_top} {
  fail "module $top has no ports in the netlists"
}

proc total_registers {module} {
  global registers children
  if {![dict exists $registers $module]} {
    fail "module $module has no netlist"
  }
  set total [dict get $registers $module]
  foreach child [dict get $children $module] {
    incr total [total_registers $child]
  }
  return $total
}
set register_count [total_registers $top]
foreach module [dict keys $registers] {
  set copies [llength [lsearch -all [dict get $children $top] $module]]
  if {$module eq $top} {
    puts "scan_shift: $module holds [dict get $registers $module] registers of its own"
  } elseif {$copies > 0} {
    puts "scan_shift: $module holds [total_registers $module] registers, placed $copies times"
  }
}

# Tie every functional input low, and hold scan shift mode
set chains 0
set connections {}
foreach item $ports {
  lassign $item direction width port
  switch -- $port {
    clk_core - clk_smp { lappend connections ".$port\(clock)" }
    rst_core_n - rst_smp_n - scan_en - test_mode { lappend connections ".$port\(1'b1)" }
    scan_in { lappend connections ".scan_in(scan_in)"; set chains $width }
    scan_out { lappend connections ".scan_out(scan_out)" }
    default {
      if {[dict exists $held $port]} {
        if {$direction ne "input" || $width != 1} {
          fail "$port is no one-bit input, so it cannot be held"
        }
        lappend connections ".$port\(1'b[dict get $held $port])"
        puts "scan_shift: $port held at [dict get $held $port]"
        dict unset held $port
      } elseif {$direction eq "input"} {
        lappend connections ".$port\({$width{1'b0}})"
      } else {
        lappend connections ".$port\()"
      }
    }
  }
}
if {$chains == 0} {
  fail "$top has no scan_in port"
}
if {[dict size $held] > 0} {
  fail "$top has no input [join [dict keys $held] {, }] to hold"
}

set handle [open [file join $work scan_shift_setup.svh] w]
puts $handle "localparam int CHAINS = $chains;"
puts $handle "localparam int REGISTERS = $register_count;"
puts $handle "localparam int CYCLES = $cycles;"
puts $handle "localparam int MIN_COMPARED = $min_compared;"
close $handle
set handle [open [file join $work scan_shift_dut.svh] w]
puts $handle "$top dut (\n  [join $connections ",\n  "]\n);"
close $handle

# List the sources: the netlists, the cells, the kit's SRAM models
set sram_models [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram verilog]
set handle [open [file join $work files.f] w]
puts $handle "+incdir+$work"
foreach file [concat [list $models $gate] [glob -directory $sram_models RM_IHPSG13_*.v] $netlists [list $tb_file]] {
  puts $handle [file normalize $file]
}
close $handle

# Shift through every chain in four states
puts "scan_shift: simulating $chains chains over $cycles cycles"
set log [file join $work sim.log]
set status [catch {exec {*}$env(SCAN_SIMULATOR) [file join $work files.f] scan_shift_tb >& $log} message]
set handle [open $log]
set verdict ""
while {[gets $handle line] >= 0} {
  if {[regexp {scan_shift: (.*)} $line -> text]} {
    puts "scan_shift: $text"
    if {[string match "PASS*" $text]} {
      set verdict pass
    }
  }
}
close $handle
if {$status != 0 || $verdict ne "pass"} {
  fail "$top, see $log"
}
puts "scan_shift: PASS, $top"
