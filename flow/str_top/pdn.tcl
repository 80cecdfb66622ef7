# Top power grid

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_top setup.tcl]
set_thread_count $design(threads)
load_stage 1_floorplan

# join cell, bank and lane supply pins to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails, sparse TopMetal1 stripes across them, TopMetal2 stripes as the top's supply
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(stripe_width) \
  -pitch $grid(stripe_pitch) -offset [expr {$grid(stripe_pitch) / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $grid(top_width) \
  -pitch $grid(top_pitch) -offset [expr {$grid(top_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# join the lanes' TopMetal1 pins where the TopMetal2 stripes cross them
define_pdn_grid -name lanes -macro -cells {str_lane} -halo 0.0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# cross the banks' upright Metal4 pins with Metal5 straps, and those with
# TopMetal1, since TopMetal2 runs the same way as Metal5
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid banks -layer Metal5 -width $grid(strap_width) \
  -pitch $grid(strap_pitch) -offset 6.0
add_pdn_stripe -grid banks -layer TopMetal1 -width $grid(stripe_width) \
  -pitch [expr {$grid(strap_pitch) * 2}] -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file grid_$net.rpt]
}
save_stage 2_pdn
