clk_core trunk plan
===================

The top floorplan (``flow/str_top/floorplan.tcl`` with ``flow/str_top/trunk.tcl``)
builds the trunk and writes this page, and ``make clock-plan`` copies it into doc/.
Arrivals are at the slow corner with wires estimated from placement and no OCV,
counted from the ``clk_core`` pin. A lane's two gates stand within 30 um of
its ``clk_core`` pin and are listed with the arrival at that pin, plus the delay from
the pin to the gate where the lane's clock sites give one.

Planned arrival at the twelve gates: mean 1.888 ns, spread 0.129 ns.

The built arrival at each gate is shown beside this plan in "Built clk_core trunk
against its plan", which ``make clock-report`` writes from the routed top.

Route
-----

===========  ==============  ==============  ===========
segment      from (um)       to (um)         length (um)
===========  ==============  ==============  ===========
trunk        10.0, 1177.7    10.0, 1810.7    633.1
trunk        10.0, 1810.7    1879.9, 1810.7  1869.9
branch_west  1879.9, 1810.7  945.1, 1810.7   934.8
leaf_0       945.1, 1810.7   477.6, 1810.7   467.5
gate_0       477.6, 1810.7   485.6, 2019.6   216.9
leaf_1       945.1, 1810.7   1412.6, 1810.7  467.5
gate_1       1412.6, 1810.7  1420.6, 2019.6  216.9
branch_east  1879.9, 1810.7  2814.7, 1810.7  934.8
leaf_2       2814.7, 1810.7  2347.2, 1810.7  467.5
gate_2       2347.2, 1810.7  2355.2, 2019.6  216.9
leaf_3       2814.7, 1810.7  3282.2, 1810.7  467.5
gate_3       3282.2, 1810.7  3290.2, 2019.6  216.9
top_logic    1879.9, 1810.7  1879.9, 2100.9  290.2
===========  ==============  ==============  ===========

Buffers
-------

=============  ============  ================  =====================
buffer         cell          site (um)         arrival at input (ns)
=============  ============  ================  =====================
trunk_0        sg13g2_buf_8  10.08, 1534.68    0.044
trunk_1        sg13g2_buf_8  92.16, 1810.62    0.201
trunk_2        sg13g2_buf_8  449.76, 1810.62   0.346
trunk_3        sg13g2_buf_8  807.36, 1810.62   0.484
trunk_4        sg13g2_buf_8  1164.96, 1810.62  0.621
trunk_5        sg13g2_buf_8  1522.56, 1810.62  0.759
trunk_6        sg13g2_buf_8  1880.16, 1810.62  0.896
branch_west_0  sg13g2_buf_8  1568.16, 1810.62  1.085
branch_west_1  sg13g2_buf_8  1256.64, 1810.62  1.253
branch_west_2  sg13g2_buf_8  945.12, 1810.62   1.387
leaf_0_0       sg13g2_buf_8  711.36, 1810.62   1.531
leaf_0_1       sg13g2_buf_8  477.60, 1810.62   1.666
leaf_1_0       sg13g2_buf_8  1178.88, 1810.62  1.531
leaf_1_1       sg13g2_buf_8  1412.64, 1810.62  1.666
branch_east_0  sg13g2_buf_8  2191.68, 1810.62  1.085
branch_east_1  sg13g2_buf_8  2503.20, 1810.62  1.252
branch_east_2  sg13g2_buf_8  2814.72, 1810.62  1.385
leaf_2_0       sg13g2_buf_8  2580.96, 1810.62  1.529
leaf_2_1       sg13g2_buf_8  2347.20, 1810.62  1.664
leaf_3_0       sg13g2_buf_8  3048.48, 1810.62  1.529
leaf_3_1       sg13g2_buf_8  3282.24, 1810.62  1.664
top_logic_0    sg13g2_buf_8  1880.16, 2101.68  1.088
=============  ============  ================  =====================

Gates
-----

====================  ================  ========  ====================
gate                  site (um)         fed from  planned arrival (ns)
====================  ================  ========  ====================
u_lane0/u_entry_gate  473.52, 1797.39   leaf_0    1.932
u_lane0/u_corr_gate   485.52, 1797.39   leaf_0    1.932
u_reorder0.u_gate     485.76, 2018.52   leaf_0    1.805
u_lane1/u_entry_gate  1408.56, 1797.39  leaf_1    1.931
u_lane1/u_corr_gate   1420.56, 1797.39  leaf_1    1.931
u_reorder1.u_gate     1420.80, 2018.52  leaf_1    1.804
u_lane2/u_entry_gate  2343.12, 1797.39  leaf_2    1.930
u_lane2/u_corr_gate   2355.12, 1797.39  leaf_2    1.930
u_reorder2.u_gate     2355.36, 2018.52  leaf_2    1.803
u_lane3/u_entry_gate  3278.16, 1797.39  leaf_3    1.929
u_lane3/u_corr_gate   3290.16, 1797.39  leaf_3    1.929
u_reorder3.u_gate     3290.40, 2018.52  leaf_3    1.802
====================  ================  ========  ====================

