# Top netlist and parasitics of one corner for flat timing

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
set_thread_count $design(threads)
set corner [flow_env FLOW_CORNER]
set stage [flow_env ECO_STAGE]
set folder [flow_env ECO_FOLDER]

# read one corner alone, with the lanes' view of that corner
set design(blocks) [string map [list _slow.lib _$corner.lib] $design(blocks)]
read_libraries $corner
read_db [file join [flow_env FLOW_RESULTS] $stage.odb]

# extract and scale the capacitance to the corner, as the views do
set capacitance_scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
extract_parasitics -ext_model_file [file join $platform(folder) rcx_patterns.rules]
set nominal [file join $folder ${stage}_nominal.spef]
write_spef $nominal
set input [open $nominal]
set output [open [file join $folder ${stage}_$corner.spef] w]
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
    set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
  }
  puts $output $line
}
close $input
close $output
file delete $nominal
write_verilog [file join $folder $stage.v]
puts "eco: wrote the $corner parasitics and netlist of $stage"
