# Top views of one corner

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
set_thread_count $design(threads)
set corner [flow_env FLOW_CORNER]
set results [flow_env FLOW_RESULTS]

# read one corner alone, the lanes' view of that corner included, so that
# the model keeps that corner's own delays
set design(blocks) [string map [list _slow.lib _$corner.lib] $design(blocks)]
read_libraries $corner
read_db [file join $results final.odb]

# the corner's parasitics, extracted from the DEF as sign-off does
set views_folder [file join $results views]
file mkdir $views_folder
set spef [file join $results $design(name)_$corner.spef]
if {![file exists $spef]} {
  error "flow: no $corner parasitics in $spef"
}

# Copy the constraints without their driving cells, which the model would
# count into every arc
set sdc_folder [file dirname [flow_env FLOW_SDC]]
foreach sdc [glob [file join $sdc_folder $design(name)*.sdc]] {
  set channel [open $sdc]
  set text [regsub -all -line {^\s*set_driving_cell .*$} [read $channel] ""]
  close $channel
  set channel [open [file join $views_folder [file tail $sdc]] w]
  puts -nonewline $channel $text
  close $channel
}

# time against the budgets of the built tree
set ::clock_tree_built 1
read_sdc [file join $views_folder [file tail [flow_env FLOW_SDC]]]
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name $design(name)_$corner [file join $results $design(name)_$corner.lib]
report_timing_summary views_$corner

# the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design(name).lef]
}
puts "flow: wrote the $corner views of $design(name)"
