clk_core trunk plan
===================

The top floorplan (``flow/str_top/floorplan.tcl`` with ``flow/str_top/trunk.tcl``)
builds the trunk and writes this page, and ``make clock-plan`` copies it into doc/.
Arrivals are at the slow corner with wires estimated from placement and no OCV,
counted from the ``clk_core`` pin. A lane's two gates stand within 30 um of
its ``clk_core`` pin and are listed with the arrival at that pin, plus the delay from
the pin to the gate where the lane's clock sites give one.

Planned arrival at the twelve gates: mean 1.890 ns, spread 0.129 ns.

The built arrival at each gate is shown beside this plan in "Built clk_core trunk
against its plan", which ``make clock-report`` writes from the routed top.

Route
-----

===========  ==============  ==============  ===========
segment      from (um)       to (um)         length (um)
===========  ==============  ==============  ===========
trunk        10.0, 1179.4    10.0, 1818.3    638.9
trunk        10.0, 1818.3    1885.7, 1818.3  1875.7
branch_west  1885.7, 1818.3  948.0, 1818.3   937.7
leaf_0       948.0, 1818.3   479.0, 1818.3   469.0
gate_0       479.0, 1818.3   487.0, 2027.2   216.9
leaf_1       948.0, 1818.3   1417.0, 1818.3  469.0
gate_1       1417.0, 1818.3  1425.0, 2027.2  216.9
branch_east  1885.7, 1818.3  2823.4, 1818.3  937.7
leaf_2       2823.4, 1818.3  2354.4, 1818.3  469.0
gate_2       2354.4, 1818.3  2362.4, 2027.2  216.9
leaf_3       2823.4, 1818.3  3292.3, 1818.3  469.0
gate_3       3292.3, 1818.3  3300.3, 2027.2  216.9
top_logic    1885.7, 1818.3  1885.7, 2106.6  288.3
===========  ==============  ==============  ===========

Buffers
-------

=============  ============  ================  =====================
buffer         cell          site (um)         arrival at input (ns)
=============  ============  ================  =====================
trunk_0        sg13g2_buf_8  10.08, 1538.46    0.045
trunk_1        sg13g2_buf_8  89.76, 1818.18    0.202
trunk_2        sg13g2_buf_8  448.80, 1818.18   0.347
trunk_3        sg13g2_buf_8  807.84, 1818.18   0.485
trunk_4        sg13g2_buf_8  1167.36, 1818.18  0.623
trunk_5        sg13g2_buf_8  1526.40, 1818.18  0.760
trunk_6        sg13g2_buf_8  1885.92, 1818.18  0.898
branch_west_0  sg13g2_buf_8  1572.96, 1818.18  1.087
branch_west_1  sg13g2_buf_8  1260.48, 1818.18  1.255
branch_west_2  sg13g2_buf_8  948.00, 1818.18   1.388
leaf_0_0       sg13g2_buf_8  713.76, 1818.18   1.533
leaf_0_1       sg13g2_buf_8  479.04, 1818.18   1.668
leaf_1_0       sg13g2_buf_8  1182.72, 1818.18  1.533
leaf_1_1       sg13g2_buf_8  1416.96, 1818.18  1.668
branch_east_0  sg13g2_buf_8  2198.40, 1818.18  1.086
branch_east_1  sg13g2_buf_8  2510.88, 1818.18  1.254
branch_east_2  sg13g2_buf_8  2823.36, 1818.18  1.387
leaf_2_0       sg13g2_buf_8  2589.12, 1818.18  1.531
leaf_2_1       sg13g2_buf_8  2354.40, 1818.18  1.666
leaf_3_0       sg13g2_buf_8  3058.08, 1818.18  1.531
leaf_3_1       sg13g2_buf_8  3292.32, 1818.18  1.666
top_logic_0    sg13g2_buf_8  1885.92, 2105.46  1.089
=============  ============  ================  =====================

Gates
-----

====================  ================  ========  ====================
gate                  site (um)         fed from  planned arrival (ns)
====================  ================  ========  ====================
u_lane0/u_entry_gate  474.96, 1804.95   leaf_0    1.934
u_lane0/u_corr_gate   486.96, 1804.95   leaf_0    1.934
u_reorder0.u_gate     487.20, 2026.08   leaf_0    1.807
u_lane1/u_entry_gate  1412.88, 1804.95  leaf_1    1.933
u_lane1/u_corr_gate   1424.88, 1804.95  leaf_1    1.933
u_reorder1.u_gate     1425.12, 2026.08  leaf_1    1.806
u_lane2/u_entry_gate  2350.32, 1804.95  leaf_2    1.932
u_lane2/u_corr_gate   2362.32, 1804.95  leaf_2    1.932
u_reorder2.u_gate     2362.56, 2026.08  leaf_2    1.805
u_lane3/u_entry_gate  3288.24, 1804.95  leaf_3    1.931
u_lane3/u_corr_gate   3300.24, 1804.95  leaf_3    1.931
u_reorder3.u_gate     3300.48, 2026.08  leaf_3    1.804
====================  ================  ========  ====================

