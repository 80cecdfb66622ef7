# Top level settings

set design(name)    str_top
set design(srams)   {RM_IHPSG13_2P_256x32_c2_bm_bist}
set design(blocks)  {}
set design(threads) 4
if {[info exists ::env(FLOW_LANE)]} {
  set design(blocks) [list [file join $::env(FLOW_LANE) str_lane.lef] [file join $::env(FLOW_LANE) str_lane_slow.lib]]
}

# floorplan
set floorplan(utilization)  0.52
set floorplan(aspect)       1.6
set floorplan(channel)      20.0
set floorplan(core_margin)  {3.78 3.78 2.88 2.88}
set floorplan(halo)         12.0
set floorplan(block_halo)   2.0
set floorplan(lanes)        {str_lane *u_lane*}
set floorplan(banks)        {RM_IHPSG13_2P_256x32_* *u_reorder*}
set floorplan(upper_bank)   *u_bank1*
set floorplan(pin_escape)   40.0
set floorplan(east_units)   {u_pkt_decoder.* u_tone_merge.*}
set floorplan(east_density) 0.50
set floorplan(column_units) {u_reorder}
set floorplan(column_regions) 0

# pins
set pins(layer_vertical)   Metal4
set pins(layer_horizontal) Metal3
set pins(north)            {fft_*}
set pins(east)             {dmp_* pkt_*}
set pins(west)             {scan_* test_mode}
set pins(clock_west)       clk_core
set pins(clock_south)      clk_smp
set pins(beside_clock_west)  {rst_core_n}
set pins(beside_clock_south) {rst_smp_n}
set pins(edge_keepout)     20.0

# clock trunk
set trunk(buffer)        sg13g2_buf_8
set trunk(spacing)       400.0
set trunk(gate)          *u_reorder*.u_gate*
set trunk(lane_pin)      clk_core
set trunk(layers)        Metal4-TopMetal1

# clock trees below the trunk
set tree(buffers)           {sg13g2_buf_8 sg13g2_buf_16}
set tree(sink_cluster)      8
set tree(max_skew)          0.1
set tree(delay_cell)        sg13g2_buf_2
set tree(balance_tolerance) 0.02
set tree(max_delay_cells)   40
set tree(smp_lane_pin)      clk_smp
set tree(hold_margin)       0.05
# the buffer behind each gate that synthesis made of an enable
set tree(gate_buffer)       sg13g2_buf_4

# power grid
set grid(rail_width)     0.44
set grid(stripe_width)   2.2
set grid(stripe_pitch)   75.6
set grid(top_width)      5.0
set grid(top_pitch)      40.0
set grid(strap_width)    2.0
set grid(strap_pitch)    15.0

# placement
set place(density)          0.60
set place(max_displacement) 100
set place(repair_setup)     1

# scan
set scan(chains)        {clk_core 4}
set scan(first_chain)   40
set scan(max_length)    1000
set scan(first_stage)   {*.stage\[0\]*}
set scan(band)          30.0
set scan(enable_fanout) 8

# routing
set route(layers)         Metal2-TopMetal1
set route(signal_layers)  Metal1-TopMetal1
set route(supply_layer)   TopMetal2
set route(adjustments)    {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route(setup_margin)   0.05
# The router's extraction reads the slow corner at nominal capacitance, and
# sign-off at 1.12 times that: on the late nets across the die this cost up
# to 0.39 ns (runs/parasitics-1-corner-views.rst)
set route(routed_setup_margin) 0.45
set route(trunk_spacing)  {Metal3:Metal5 *2}
set route(trunk_detour)   1.2
set route(diode)          sg13g2_antennanp
set route(antenna_margin) 10
set route(fill_cells)     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing
set timing(derate) {0.95 1.05}
set timing(free_ports) {scan_en test_mode}

# hold ECO on the routed top: outputs whose minimum budget counts from the
# mean clock arrival, with that budget
set eco(hold_outputs) {
  clk_core 0.0 {fft_smp_data* fft_smp_valid fft_tone_ready dmp_data* dmp_valid pkt_in_ready pkt_out_data* pkt_out_valid}
}
set eco(corner)            fast
set eco(hold_margin)       0.05
# The repair's wire capacitance near the setup target is raised by the share
# by which the corner parasitics of extraction.tcl scale the slow corner
# (1.12 of nominal): a long broadcast net with slews near 1 ns passed the
# repair at +0.51 ns and missed sign-off's setup by 2 ps.
set eco(late_capacitance)  0.12
