# Lane partition settings

set design(name)   str_lane
set design(srams)  {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set design(blocks) {}
set design(threads) 8

# floorplan
set floorplan(utilization) 0.52
set floorplan(aspect)      1.6
set floorplan(channel)     20.0
set floorplan(core_margin) {3.78 3.78 2.88 2.88}
set floorplan(halo)        12.0
set floorplan(top_cells)   11000
set floorplan(top_srams)   {RM_IHPSG13_2P_256x32_c2_bm_bist 8}
set floorplan(delay_line)  {RM_IHPSG13_1P_256x48_* MX south-west}
set floorplan(tap_store)   {RM_IHPSG13_1P_256x64_* R270 north-east}

# pins
set pins(layer)        Metal4
set pins(north)        {win_* tone_* eq_* cfg_* scan_in* scan_out* scan_en test_mode rst_core_n}
set pins(south)        {afe_* rst_smp_n}
set pins(clock_north)  clk_core
set pins(clock_south)  clk_smp
set pins(beside_clock) {cfg_lane_en rst_core_n}
set pins(edge_keepout) 20.0

# clock entry
set clocks(gated)        clk_core
set clocks(sample)       clk_smp
set clocks(entry_gate)   *u_entry_gate*
set clocks(corr_gate)    *u_corr_gate*

# power grid
set grid(rail_width)     0.44
set grid(stripe_layer)   TopMetal1
set grid(stripe_width)   2.2
set grid(stripe_pitch)   36.0
set grid(strap_width)    2.0
set grid(strap_pitch)    15.0

# placement
set place(density)   0.60
set place(max_displacement) 100
set place(repair_setup)     1
set place(case_ports)       {scan_en test_mode}

# scan
set scan(chains)      {clk_smp 1 clk_core 9}
set scan(max_length)  1000
set scan(first_stage) {*.stage\[0\]*}
set scan(band)        30.0
set scan(enable_fanout) 8

# clock tree
# The library's fanout limit of 8 binds the tree too, so leaf clusters hold
# at most 8 registers.
set tree(buffers)          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree(root_buffer)      sg13g2_buf_16
set tree(entry_buffer)     sg13g2_buf_4
# the buffer behind each gate that synthesis made of an enable
set tree(gate_buffer)      sg13g2_buf_4
set tree(cluster_size)     8
set tree(cluster_diameter) 60
set tree(buffer_distance)  600
set tree(max_skew)         0.25
set tree(delay_buffer)     sg13g2_buf_8
set tree(balance_buffers)  8
set tree(balance_tolerance) 0.05
set tree(setup_margin)     0.1
set tree(hold_margin)      0.1

# routing
set route(layers)       Metal2-Metal5
set route(supply_layer) TopMetal1

# Metal2 and Metal3 carry most of the pin access, so global routing keeps
# more of their room free than on the upper layers.
set routing(adjustments)    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set routing(repair_global)  1
set routing(setup_margin)   0.05
set routing(routed_setup_margin) 0.0
set routing(routed_hold_margin)  0.05
set routing(diode)          sg13g2_antennanp
set routing(antenna_margin) 10
set routing(fill_cells)     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing
set timing(derate) {0.95 1.05}
set timing(free_ports) {scan_en test_mode}
set timing(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
