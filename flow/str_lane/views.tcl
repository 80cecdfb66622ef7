# Lane abstract and timing view of one corner

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
set_thread_count $design(threads)
set corner [flow_env FLOW_CORNER]
set results [flow_env FLOW_RESULTS]

read_libraries $corner
read_db [file join $results 3_place.odb]
source $platform(rc_file)

# read the constraints without their driving cells, which the model would
# otherwise count into every arc
set views [file join $results views]
file mkdir $views
foreach sdc [glob [file join [file dirname [flow_env FLOW_SDC]] $design(name)*.sdc]] {
  set channel [open $sdc]
  set text [regsub -all -line {^\s*set_driving_cell .*$} [read $channel] ""]
  close $channel
  set channel [open [file join $views [file tail $sdc]] w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc [file join $views [file tail [flow_env FLOW_SDC]]]

estimate_parasitics -placement
write_timing_model -library_name $design(name)_$corner [file join $results $design(name)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design(name).lef]
}
puts "flow: wrote the $corner view of $design(name)"
