# Registers that a patch changes

# Take level, old and new synthesized netlists, work folder, threads and
# the RTL that declares the lane's ports
lassign $argv level old new work threads
set old [file normalize $old]
set new [file normalize $new]
set rtl_files [lmap file [lrange $argv 5 end] {file normalize $file}]

source [file join [file dirname [info script]] equiv_setup.tcl]
set libraries [kit_libraries]
set work [clean_work $work {report.json points.json}]
cd $work
file copy $old in/old.v
file copy $new in/new.v
puts "eco points: $level, $old against $new in $work"

# Box the hardened lane at the top
set inputs [list in/old.v in/new.v]
if {$level eq "str_top"} {
  set box_args [list --top $level --blackbox str_lane -o in/box.v]
  foreach library $libraries {
    lappend box_args --lib $library
  }
  exec gatesyn ref {*}$box_args {*}$rtl_files 2>@ stderr
  set inputs [list "\['in/old.v', 'in/box.v.boxes'\]" "\['in/new.v', 'in/box.v.boxes'\]"]
}

# Compare register by register, with every clock gate taken as an enable
set job [open job.yaml w]
puts $job "input_paths:"
foreach input $inputs {
  if {[string index $input 0] eq "\["} {
    puts $job "  - $input"
  } else {
    puts $job "  - '$input'"
  }
}
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "registers: paired"
puts $job "clock: \['clk_core', 'clk_smp'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "logic_that_cancels: allow"
puts $job "clock_gates: as_enables"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Exit 1 lists the points that differ; an open point or any other end fails
catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options
set code [expr {[dict get $options -code] ? [lindex [dict get $options -errorcode] end] : 0}]
if {$code ni {0 1} || ![file exists report.json]} {
  puts "eco points: FAIL, no answer (exit $code)"
  exit 1
}
package require json
set channel [open report.json]
set report [json::json2dict [read $channel]]
close $channel
set diagnosis [expr {[dict exists $report diagnosis] ? [dict get $report diagnosis] : {}}]
if {$code == 1 && ([dict get $diagnosis undecided] != 0 || ![dict exists $diagnosis failing])} {
  puts "eco points: FAIL, points left undecided"
  exit 1
}

# Write each differing register with the inputs that show it
set points {}
if {$code == 1} {
  foreach point [dict get $diagnosis failing] {
    set leaves {}
    dict for {name value} [dict get $point leaves] {
      lappend leaves "\"$name\": $value"
    }
    lappend points "{\"point\": \"[dict get $point candidate]\", \"leaves\": {[join $leaves {, }]}}"
  }
}
set channel [open points.json w]
puts $channel "\[[join $points ",\n "]\]"
close $channel
puts "eco points: [llength $points] registers differ"
