clk_core trunk plan
===================

The top floorplan (``flow/str_top/floorplan.tcl`` with ``flow/str_top/trunk.tcl``)
builds the trunk and writes this page, and ``make clock-plan`` copies it into doc/.
Arrivals are at the slow corner with wires estimated from placement and no OCV,
counted from the ``clk_core`` pin. A lane's two gates stand within 30 um of
its ``clk_core`` pin and are listed with the arrival at that pin, plus the delay from
the pin to the gate where the lane's clock sites give one.

Planned arrival at the twelve gates: mean 1.862 ns, spread 0.013 ns.

Route
-----

===========  ==============  ==============  ===========
segment      from (um)       to (um)         length (um)
===========  ==============  ==============  ===========
trunk        10.0, 1272.2    10.0, 2037.5    765.4
trunk        10.0, 2037.5    2032.6, 2037.5  2022.6
branch_west  2032.6, 2037.5  1021.7, 2037.5  1010.9
leaf_0       1021.7, 2037.5  516.0, 2037.5   505.7
gate_0       516.0, 2037.5   524.0, 2246.4   216.9
leaf_1       1021.7, 2037.5  1527.4, 2037.5  505.7
gate_1       1527.4, 2037.5  1535.4, 2246.4  216.9
branch_east  2032.6, 2037.5  3043.9, 2037.5  1011.4
leaf_2       3043.9, 2037.5  2538.2, 2037.5  505.7
gate_2       2538.2, 2037.5  2546.2, 2246.4  216.9
leaf_3       3043.9, 2037.5  3549.6, 2037.5  505.7
gate_3       3549.6, 2037.5  3557.6, 2246.4  216.9
top_logic    2032.6, 2037.5  2032.6, 2308.8  271.3
===========  ==============  ==============  ===========

Buffers
-------

=============  ============  ================  =====================
buffer         cell          site (um)         arrival at input (ns)
=============  ============  ================  =====================
trunk_0        sg13g2_buf_8  10.08, 1670.76    0.049
trunk_1        sg13g2_buf_8  41.28, 2037.42    0.216
trunk_2        sg13g2_buf_8  439.68, 2037.42   0.370
trunk_3        sg13g2_buf_8  837.60, 2037.42   0.513
trunk_4        sg13g2_buf_8  1236.00, 2037.42  0.656
trunk_5        sg13g2_buf_8  1634.40, 2037.42  0.799
trunk_6        sg13g2_buf_8  2032.80, 2037.42  0.943
branch_west_0  sg13g2_buf_8  1695.84, 2037.42  1.136
branch_west_1  sg13g2_buf_8  1358.88, 2037.42  1.307
branch_west_2  sg13g2_buf_8  1021.92, 2037.42  1.444
leaf_0_0       sg13g2_buf_8  768.96, 2037.42   1.592
leaf_0_1       sg13g2_buf_8  516.00, 2037.42   1.731
leaf_1_0       sg13g2_buf_8  1274.40, 2037.42  1.592
leaf_1_1       sg13g2_buf_8  1527.36, 2037.42  1.730
branch_east_0  sg13g2_buf_8  2369.76, 2037.42  1.135
branch_east_1  sg13g2_buf_8  2706.72, 2037.42  1.306
branch_east_2  sg13g2_buf_8  3044.16, 2037.42  1.442
leaf_2_0       sg13g2_buf_8  2791.20, 2037.42  1.590
leaf_2_1       sg13g2_buf_8  2538.24, 2037.42  1.729
leaf_3_0       sg13g2_buf_8  3296.64, 2037.42  1.590
leaf_3_1       sg13g2_buf_8  3549.60, 2037.42  1.728
top_logic_0    sg13g2_buf_8  2032.80, 2309.58  1.137
=============  ============  ================  =====================

Gates
-----

====================  ================  ========  ====================
gate                  site (um)         fed from  planned arrival (ns)
====================  ================  ========  ====================
u_lane0/u_entry_gate  511.92, 2024.19   leaf_0    1.860
u_lane0/u_corr_gate   523.92, 2024.19   leaf_0    1.860
u_reorder0.u_gate     524.16, 2245.32   leaf_0    1.870
u_lane1/u_entry_gate  1523.28, 2024.19  leaf_1    1.859
u_lane1/u_corr_gate   1535.28, 2024.19  leaf_1    1.859
u_reorder1.u_gate     1535.52, 2245.32  leaf_1    1.870
u_lane2/u_entry_gate  2534.16, 2024.19  leaf_2    1.858
u_lane2/u_corr_gate   2546.16, 2024.19  leaf_2    1.858
u_reorder2.u_gate     2546.40, 2245.32  leaf_2    1.869
u_lane3/u_entry_gate  3545.52, 2024.19  leaf_3    1.857
u_lane3/u_corr_gate   3557.52, 2024.19  leaf_3    1.857
u_reorder3.u_gate     3557.76, 2245.32  leaf_3    1.868
====================  ================  ========  ====================

