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

# the corner's parasitics, extracted from the DEF as sign-off does
set spef [file join $results $design(name)_$corner.spef]
if {![file exists $spef]} {
  error "flow: no $corner parasitics in $spef"
}

# read the constraints without their driving cells, which the model would
# otherwise count into every arc, and with the budgets of the built tree
set views_folder [file join $results views]
file mkdir $views_folder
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
puts "flow: wrote the $corner views of $design(name)"
