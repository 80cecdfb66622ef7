clk_core trunk plan
===================

The top floorplan (``flow/str_top/floorplan.tcl`` with ``flow/str_top/trunk.tcl``)
builds the trunk and writes this page, and ``make clock-plan`` copies it into doc/.
Arrivals are at the slow corner with wires estimated from placement and no OCV,
counted from the ``clk_core`` pin. A lane's two gates stand within 30 um of
its ``clk_core`` pin and are listed with the arrival at that pin, plus the delay from
the pin to the gate where the lane's clock sites give one.

Planned arrival at the twelve gates: mean 1.954 ns, spread 0.129 ns.

The built arrival at each gate is shown beside this plan in "Built clk_core trunk
against its plan", which ``make clock-report`` writes from the routed top.

Route
-----

===========  ==============  ==============  ===========
segment      from (um)       to (um)         length (um)
===========  ==============  ==============  ===========
trunk        10.0, 1276.0    10.0, 2041.3    765.4
trunk        10.0, 2041.3    2039.3, 2041.3  2029.3
branch_west  2039.3, 2041.3  1024.8, 2041.3  1014.5
leaf_0       1024.8, 2041.3  517.4, 2041.3   507.4
gate_0       517.4, 2041.3   525.4, 2250.2   216.9
leaf_1       1024.8, 2041.3  1532.2, 2041.3  507.4
gate_1       1532.2, 2041.3  1540.2, 2250.2  216.9
branch_east  2039.3, 2041.3  3053.8, 2041.3  1014.5
leaf_2       3053.8, 2041.3  2546.4, 2041.3  507.4
gate_2       2546.4, 2041.3  2554.4, 2250.2  216.9
leaf_3       3053.8, 2041.3  3561.1, 2041.3  507.4
gate_3       3561.1, 2041.3  3569.1, 2250.2  216.9
top_logic    2039.3, 2041.3  2039.3, 2314.5  273.2
===========  ==============  ==============  ===========

Buffers
-------

=============  ============  ================  =====================
buffer         cell          site (um)         arrival at input (ns)
=============  ============  ================  =====================
trunk_0        sg13g2_buf_8  10.08, 1674.54    0.049
trunk_1        sg13g2_buf_8  43.20, 2041.20    0.216
trunk_2        sg13g2_buf_8  442.56, 2041.20   0.370
trunk_3        sg13g2_buf_8  841.44, 2041.20   0.514
trunk_4        sg13g2_buf_8  1240.80, 2041.20  0.657
trunk_5        sg13g2_buf_8  1640.16, 2041.20  0.800
trunk_6        sg13g2_buf_8  2039.52, 2041.20  0.944
branch_west_0  sg13g2_buf_8  1701.12, 2041.20  1.137
branch_west_1  sg13g2_buf_8  1363.20, 2041.20  1.308
branch_west_2  sg13g2_buf_8  1024.80, 2041.20  1.445
leaf_0_0       sg13g2_buf_8  771.36, 2041.20   1.594
leaf_0_1       sg13g2_buf_8  517.44, 2041.20   1.733
leaf_1_0       sg13g2_buf_8  1278.72, 2041.20  1.594
leaf_1_1       sg13g2_buf_8  1532.16, 2041.20  1.732
branch_east_0  sg13g2_buf_8  2377.44, 2041.20  1.136
branch_east_1  sg13g2_buf_8  2715.84, 2041.20  1.308
branch_east_2  sg13g2_buf_8  3053.76, 2041.20  1.444
leaf_2_0       sg13g2_buf_8  2800.32, 2041.20  1.592
leaf_2_1       sg13g2_buf_8  2546.40, 2041.20  1.731
leaf_3_0       sg13g2_buf_8  3307.68, 2041.20  1.592
leaf_3_1       sg13g2_buf_8  3561.12, 2041.20  1.730
top_logic_0    sg13g2_buf_8  2039.52, 2313.36  1.138
=============  ============  ================  =====================

Gates
-----

====================  ================  ========  ====================
gate                  site (um)         fed from  planned arrival (ns)
====================  ================  ========  ====================
u_lane0/u_entry_gate  513.36, 2027.97   leaf_0    1.997
u_lane0/u_corr_gate   525.36, 2027.97   leaf_0    1.998
u_reorder0.u_gate     525.60, 2249.10   leaf_0    1.872
u_lane1/u_entry_gate  1528.08, 2027.97  leaf_1    1.996
u_lane1/u_corr_gate   1540.08, 2027.97  leaf_1    1.997
u_reorder1.u_gate     1540.32, 2249.10  leaf_1    1.871
u_lane2/u_entry_gate  2542.32, 2027.97  leaf_2    1.995
u_lane2/u_corr_gate   2554.32, 2027.97  leaf_2    1.996
u_reorder2.u_gate     2554.56, 2249.10  leaf_2    1.870
u_lane3/u_entry_gate  3557.04, 2027.97  leaf_3    1.994
u_lane3/u_corr_gate   3569.04, 2027.97  leaf_3    1.995
u_reorder3.u_gate     3569.28, 2249.10  leaf_3    1.869
====================  ================  ========  ====================

