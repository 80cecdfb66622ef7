# Lane views of one corner

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
source [file join $::env(FLOW_ROOT) str_lane timing.tcl]
set_thread_count $design(threads)
set corner [flow_env FLOW_CORNER]
set results [flow_env FLOW_RESULTS]

# one corner alone, so that the model keeps that corner's own delays
read_libraries $corner
read_db [file join $results final.odb]

# Extract the routed wires and scale their capacitance to the corner, since the
# platform's rules hold only the nominal case.
extract_parasitics -ext_model_file [file join $platform(folder) rcx_patterns.rules]
set nominal [file join $results views nominal_$corner.spef]
file mkdir [file dirname $nominal]
write_spef $nominal
set scale [dict get $views(capacitance) $corner]
set spef [file join $results $design(name)_$corner.spef]
set input [open $nominal]
set output [open $spef w]
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
    set line "*C_UNIT [expr {$value * $scale}] $unit"
  }
  puts $output $line
}
close $input
close $output
file delete $nominal

# read the constraints without their driving cells, which the model would
# otherwise count into every arc, and with the budgets of the built tree
set views_folder [file join $results views]
foreach sdc [glob [file join [file dirname [flow_env FLOW_SDC]] $design(name)*.sdc]] {
  set channel [open $sdc]
  set text [regsub -all -line {^\s*set_driving_cell .*$} [read $channel] ""]
  close $channel
  set channel [open [file join $views_folder [file tail $sdc]] w]
  puts -nonewline $channel $text
  close $channel
}
set ::clock_tree_built 1
read_sdc [file join $views_folder [file tail [flow_env FLOW_SDC]]]
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name $design(name)_$corner [file join $results $design(name)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design(name).lef]
}
report_timing_summary views_$corner
puts "flow: wrote the $corner views of $design(name), capacitance at [format %.2f $scale] of nominal"
