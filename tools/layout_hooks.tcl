# Layout hooks of laypnr

# The layout scripts in flow/ keep to OpenROAD's commands. Each step that
# needs one of laypnr's own commands or options calls a hook from this file,
# so that another router only needs a new copy of it.

# Hold nets to a range of routing layers, in estimates and in routing
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Bound the length of a net; the routers take such nets first and detour
# them last
proc hook_net_length {net length} {
  set_net_routing -max_length $length [get_nets $net]
}

# Build plain trees below the given nets: no tree waits for another to spare
# hold cells, and no skew is spent on data paths. The tree's nets keep the
# default rule, since the kit's extraction rules know one width a layer and
# sign-off found no parasitics on wider wires.
proc hook_clock_trees {nets buffers cluster max_skew} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -sink_clustering_size $cluster \
    -max_skew $max_skew -no_timing -no_tree_balance -apply_ndr none
}

# Give long late nets spare tracks and wider wire in setup repair on global routes
proc hook_late_nets {} {
  set_opt_config -wide_late_nets 1
}

# Repair setup, hold, slew and load on extracted wires, routing each round again
proc hook_repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# Extract the routed wires for the timer
proc hook_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
