# Equivalence of a netlist with the RTL

# Take level, netlist, synthesis stages, work folder, threads and sources
lassign $argv level netlist stages work threads
set netlist [file normalize $netlist]
set stages [file normalize $stages]
set rtl_files [lmap file [lrange $argv 5 end] {file normalize $file}]

source [file join [file dirname [info script]] equiv_setup.tcl]
set libraries [kit_libraries]
set work [clean_work $work {report.json}]
puts "equiv: $level, $netlist against the RTL in $work"

# Write the reference without the scan outputs, which the RTL ties low
set ref_args [list --top $level --remove-port scan_out --findings in/findings.txt -o in/ref.v]
foreach library $libraries {
  lappend ref_args --lib $library
}
if {$level eq "str_top"} {
  lappend ref_args --blackbox str_lane
}
cd $work
exec gatesyn ref {*}$ref_args {*}$rtl_files 2>@ stderr

# Copy the netlist with its scan outputs turned into inner wires
set channel [open $netlist]
set text [read $channel]
close $channel
set head_end [string first ";" $text [string first "module $level" $text]]
set head [string range $text 0 $head_end]
regsub -all {,\s*scan_out\M} $head {} head
regsub -all {\mscan_out\s*,\s*} $head {} head
set text $head[string range $text [expr {$head_end + 1}] end]
if {![regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]} {
  error "equiv: no scan_out port in $netlist"
}
# Give registers that a metal-only change made from spare flops the names
# of the RTL registers they stand for, listed by the change as pairs
if {[info exists ::env(EQUIV_REGISTERS)] && $::env(EQUIV_REGISTERS) ne ""} {
  set channel [open $::env(EQUIV_REGISTERS)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line spare register
    set count [regsub -all "(\\s)[string map {. \\.} $spare](\\s+\\()" $text "\\1\\\\[string map {\\ \\\\ & \\&} $register] \\2" text]
    if {$count != 1} {
      error "equiv: instance $spare found $count times in $netlist"
    }
    puts "equiv: $spare named $register in the copy"
  }
  close $channel
}
set channel [open in/net.v w]
puts -nonewline $channel $text
close $channel

# Copy the stages of synthesis as hints
if {[file isdirectory $stages]} {
  file copy -force $stages in/stages
}

# Let an unknown of the RTL take any value where the reference has one, such
# as a read past the end of an array, because synthesis chose a value there
set channel [open in/findings.txt]
set unknowns [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case) }]
close $channel
if {[llength $unknowns]} {
  set golden_x dont_care
  puts "equiv: the RTL leaves values open ([join $unknowns {, }]), so they may take any value"
} else {
  set golden_x free
}

# Write the job
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_smp'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[file isdirectory in/stages]} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Run the check, which passes only on exit 0
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts "equiv: FAIL, $level not proved equal (exit $code)"
  exit 1
}
puts "equiv: PASS, $level netlist equals the RTL"
