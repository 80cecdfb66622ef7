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

# netlist, and each corner's parasitics extracted from the DEF as sign-off does
write_verilog [file join $folder $stage.v]
write_def [file join $folder $stage.def]
exec env EXTRACT_SETUP=[file join [flow_env FLOW_ROOT] str_top setup.tcl] \
  EXTRACT_DEF=[file join $folder $stage.def] EXTRACT_PREFIX=[file join $folder $stage] \
  {*}[flow_env FLOW_EXTRACTOR] [file join [flow_env FLOW_ROOT] lib extraction.tcl] \
  > [file join $folder ${stage}_extraction.log] 2>@1
puts "eco: wrote the $corner parasitics and netlist of $stage"
