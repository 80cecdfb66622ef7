# Lane power grid

source [file join $::env(FLOW_ROOT) lib common.tcl]
source [file join $::env(FLOW_ROOT) str_lane setup.tcl]
set_thread_count $design(threads)
load_stage 1_floorplan

# join cell and SRAM supply pins to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails under TopMetal1 stripes, which are also the lane's supply pins
define_pdn_grid -name core -pins $grid(stripe_layer)
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer $grid(stripe_layer) -width $grid(stripe_width) \
  -pitch $grid(stripe_pitch) -offset [expr {$grid(stripe_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $grid(stripe_layer)]

# cross the upright Metal4 pins of a lying SRAM with Metal5 straps
define_pdn_grid -name lying_sram -macro -orient {R0 MX MY R180} -halo 2.0 \
  -cells {RM_IHPSG13_.*}
add_pdn_stripe -grid lying_sram -layer Metal5 -width $grid(strap_width) \
  -pitch $grid(strap_pitch) -offset 2.0
add_pdn_connect -grid lying_sram -layers {Metal4 Metal5}
add_pdn_connect -grid lying_sram -layers [list Metal5 $grid(stripe_layer)]

# a standing SRAM turns its pins across, so the TopMetal1 stripes cross them;
# their pitch is under the 38.8 um span of the VDD! pins, so each span gets one
define_pdn_grid -name standing_sram -macro -orient {R90 R270 MXR90 MYR90} -halo 2.0 \
  -cells {RM_IHPSG13_.*}
add_pdn_connect -grid standing_sram -layers [list Metal4 $grid(stripe_layer)]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file grid_$net.rpt]
}
save_stage 2_pdn
