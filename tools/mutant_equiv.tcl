# Equivalence of a mutated unit with the unit as written

fconfigure stdout -buffering line

# Take unit, work folder, threads, budget, parameters, the mutated RTL folder and sources
lassign $argv unit work threads budget_s parameters mutant_rtl
set rtl_files [lmap file [lrange $argv 6 end] {file normalize $file}]
set mutant_rtl [file normalize $mutant_rtl]
set rtl_root [file normalize rtl]
set mutant_files [lmap file $rtl_files {
  if {[string first $rtl_root/ $file] == 0} {
    string cat $mutant_rtl [string range $file [string length $rtl_root] end]
  } else {
    set file
  }
}]

source [file join [file dirname [info script]] equiv_setup.tcl]
set libraries [kit_libraries]
set work [clean_work $work {report.json eqcheck.log trace.vcd}]
puts "mutant_equiv: $unit, mutated RTL in $mutant_rtl, work in $work, budget $budget_s s"

set top_args [list --top $unit]
if {$parameters ne "-"} {
  foreach parameter [split $parameters ,] {
    lappend top_args -G $parameter
  }
}
set lib_args {}
foreach library $libraries {
  lappend lib_args --lib $library
}
cd $work

# Write the unit as it stands as the reference
puts "mutant_equiv: writing the reference of $unit"
if {[catch {exec gatesyn ref {*}$top_args {*}$lib_args --findings in/findings.txt -o in/ref.v {*}$rtl_files > ref.log 2>@1}]} {
  puts [exec tail -5 ref.log]
  puts "mutant_equiv: UNDECIDED, $unit: the reference was not written"
  exit 2
}

# Count the registers without reset in both, since the job must then ask
# that their power-up never shows
if {[catch {exec gatesyn ref {*}$top_args {*}$lib_args -o in/mutant_ref.v {*}$mutant_files > mutant_ref.log 2>@1}]} {
  puts [exec tail -5 mutant_ref.log]
  puts "mutant_equiv: UNDECIDED, $unit: the mutated unit was not read"
  exit 2
}
proc unreset_count {file} {
  set channel [open $file]
  set count [regexp -all {\\\$dff\M} [read $channel]]
  close $channel
  return $count
}
set unreset [expr {[unreset_count in/mutant_ref.v] - [unreset_count in/ref.v]}]
puts "mutant_equiv: $unreset more register cells without reset in the mutated $unit"

# Synthesize the mutated unit with every register kept under its own name
puts "mutant_equiv: synthesizing the mutated $unit"
set synth_args [list --same-polarity --registers keep --period 7500 --threads $threads --stages in/stages]
if {[catch {exec gatesyn {*}$top_args {*}$lib_args {*}$synth_args -o in/net.v {*}$mutant_files > synth.log 2>@1}]} {
  puts [exec tail -5 synth.log]
  puts "mutant_equiv: UNDECIDED, $unit: the mutated unit did not synthesize"
  exit 2
}
if {![catch {exec grep -m 1 FLOW-040 synth.log} size]} {
  puts "mutant_equiv: $size"
}

# Take clocks, resets and test inputs from the reference's ports
set channel [open in/ref.v]
set text [read $channel]
close $channel
set clocks {}
set resets {}
set constants {}
foreach {- name} [regexp -all -inline -line {^\s*input\s+(?:\[[0-9:]+\]\s+)?(\w+)\s*;} $text] {
  if {[regexp {^clk} $name]} {
    lappend clocks '$name'
  } elseif {[regexp {^rst\w*_n$} $name]} {
    lappend resets "$name: 0"
  } elseif {$name in {scan_en test_mode}} {
    lappend constants "$name: 0"
  }
}
if {![llength $clocks] || ![llength $resets]} {
  puts "mutant_equiv: UNDECIDED, $unit: no clock or no reset among the ports"
  exit 2
}
puts "mutant_equiv: clocks [join $clocks {, }], resets [join $resets {, }]"

# An unknown of the RTL may take any value where the reference has one
set channel [open in/findings.txt]
set unknowns [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case) }]
close $channel
set golden_x [expr {[llength $unknowns] ? "dont_care" : "free"}]

# Compare both from reset, with registers free so that the search may relate
# a register that the mutation changed to the reference's by any invariant.
# A clock edge at the end of a reset does not count, because sign-off's
# recovery and removal checks keep the release away from the edge.
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$unit'"
puts $job "verilog_design2_top: '$unit'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: reset"
puts $job "reset: {[join $resets {, }]}"
puts $job "reset_cycles: 2"
puts $job "race: hold"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {[llength $constants]} {
  puts $job "constants: {[join $constants {, }]}"
}
if {$unreset > 0} {
  puts $job "unset_registers: unseen"
}
if {[regexp {sg13g2_slgcp} $text]} {
  puts $job "clock_gates: as_enables"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget_s"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'trace.vcd'"
close $job

# Run the check under a hard stop a little past its own budget, and show
# its progress lines as they come
set started [clock seconds]
set pipe [open "|timeout [expr {$budget_s + 120}] eqcheck --config job.yaml 2>@1" r]
set log [open check.log w]
set closing {}
while {[gets $pipe line] >= 0} {
  puts $log $line
  regsub {^\[[^]]*\] \[info\] \[eqcheck\] } $line {} line
  if {[regexp {^eqcheck: } $line]} {
    puts "mutant_equiv: $line"
  } elseif {[regexp {^(Found difference|Verdict|diagnosis)} $line]} {
    lappend closing $line
  }
}
close $log
set code 0
if {[catch {close $pipe} message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
set seconds [expr {[clock seconds] - $started}]
foreach line $closing {
  puts "mutant_equiv:   $line"
}
switch -- $code {
  0 {
    puts "mutant_equiv: PROVED, the mutated $unit equals $unit at its ports from reset ($seconds s)"
    exit 0
  }
  1 {
    if {[file exists trace.vcd]} {
      puts "mutant_equiv: counterexample in $work/trace.vcd"
    }
    puts "mutant_equiv: NOT EQUIVALENT, the mutated $unit differs at its ports ($seconds s)"
    exit 1
  }
  default {
    puts "mutant_equiv: UNDECIDED, $unit: no answer (exit $code, $seconds s)"
    exit 2
  }
}
