# Parasitics of a placed layout, estimated

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) [flow_env ESTIMATE_BLOCK] setup.tcl]
set_thread_count 4

# read one saved stage at the slow corner
read_libraries slow
read_db [flow_env ESTIMATE_DB]
source $platform(rc_file)
puts "estimate: [flow_env ESTIMATE_DB]"

# estimate the wires from the placement, and write them with the netlist
estimate_parasitics -placement -spef_file [flow_env ESTIMATE_SPEF]
write_verilog [flow_env ESTIMATE_NETLIST]
puts "estimate: wrote [flow_env ESTIMATE_SPEF] and [flow_env ESTIMATE_NETLIST]"
