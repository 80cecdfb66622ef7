# Hooks of laypnr for the top's ECO stage

# Repair setup, hold, slew and load on extracted wires, routing each round
# again. The wire capacitance near the setup target is raised by the given
# share, as sign-off's extraction raises all wire capacitance at the slow
# corner: laypnr's fill share puts ten times its value on wire capacitance
# near the target, and keeps the share of the period in hand on top of the
# setup margin.
proc hook_repair_routed_late {setup_margin hold_margin rules late_share} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -fill_share [expr {$late_share / 10.0}]
}
