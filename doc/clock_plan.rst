clk_core trunk plan
===================

The top floorplan (``flow/str_top/floorplan.tcl`` with ``flow/str_top/trunk.tcl``)
builds the trunk and writes this page, and ``make clock-plan`` copies it into doc/.
Arrivals are at the slow corner with wires estimated from placement and no OCV,
counted from the ``clk_core`` pin. A lane's two gates stand within 30 um of
its ``clk_core`` pin and are listed with the arrival at that pin.

Planned arrival at the twelve gates: mean 2.428 ns, spread 0.014 ns.

Route
-----

===========  ==============  ==============  ===========
segment      from (um)       to (um)         length (um)
===========  ==============  ==============  ===========
trunk        10.0, 1325.1    10.0, 2162.3    837.2
trunk        10.0, 2162.3    2117.0, 2162.3  2107.0
branch_west  2117.0, 2162.3  1063.9, 2162.3  1053.1
leaf_0       1063.9, 2162.3  537.1, 2162.3   526.8
gate_0       537.1, 2162.3   545.1, 2331.1   176.9
leaf_1       1063.9, 2162.3  1590.7, 2162.3  526.8
gate_1       1590.7, 2162.3  1598.7, 2331.1  176.9
branch_east  2117.0, 2162.3  3170.6, 2162.3  1053.6
leaf_2       3170.6, 2162.3  2643.8, 2162.3  526.8
gate_2       2643.8, 2162.3  2651.8, 2331.1  176.9
leaf_3       3170.6, 2162.3  3697.4, 2162.3  526.8
gate_3       3697.4, 2162.3  3705.4, 2331.1  176.9
top_logic    2117.0, 2162.3  2117.0, 2404.1  241.8
===========  ==============  ==============  ===========

Buffers
-------

=============  ============  ================  =====================
buffer         cell          site (um)         arrival at input (ns)
=============  ============  ================  =====================
trunk_0        sg13g2_buf_8  10.08, 1693.44    0.065
trunk_1        sg13g2_buf_8  10.08, 2060.10    0.248
trunk_2        sg13g2_buf_8  276.96, 2162.16   0.427
trunk_3        sg13g2_buf_8  645.12, 2162.16   0.604
trunk_4        sg13g2_buf_8  1012.80, 2162.16  0.782
trunk_5        sg13g2_buf_8  1380.96, 2162.16  0.960
trunk_6        sg13g2_buf_8  1749.12, 2162.16  1.137
trunk_7        sg13g2_buf_8  2117.28, 2162.16  1.315
branch_west_0  sg13g2_buf_8  1765.92, 2162.16  1.552
branch_west_1  sg13g2_buf_8  1415.04, 2162.16  1.761
branch_west_2  sg13g2_buf_8  1064.16, 2162.16  1.936
leaf_0_0       sg13g2_buf_8  800.64, 2162.16   2.123
leaf_0_1       sg13g2_buf_8  537.12, 2162.16   2.292
leaf_1_0       sg13g2_buf_8  1327.20, 2162.16  2.123
leaf_1_1       sg13g2_buf_8  1590.72, 2162.16  2.290
branch_east_0  sg13g2_buf_8  2468.16, 2162.16  1.551
branch_east_1  sg13g2_buf_8  2819.52, 2162.16  1.759
branch_east_2  sg13g2_buf_8  3170.88, 2162.16  1.933
leaf_2_0       sg13g2_buf_8  2907.36, 2162.16  2.119
leaf_2_1       sg13g2_buf_8  2643.84, 2162.16  2.288
leaf_3_0       sg13g2_buf_8  3433.92, 2162.16  2.118
leaf_3_1       sg13g2_buf_8  3697.44, 2162.16  2.286
top_logic_0    sg13g2_buf_8  2117.28, 2404.08  1.539
=============  ============  ================  =====================

Gates
-----

====================  ================  ========  ====================
gate                  site (um)         fed from  planned arrival (ns)
====================  ================  ========  ====================
u_lane0/u_entry_gate  533.04, 2148.93   leaf_0    2.429
u_lane0/u_corr_gate   545.04, 2148.93   leaf_0    2.429
u_reorder0.u_gate     545.28, 2332.26   leaf_0    2.436
u_lane1/u_entry_gate  1586.64, 2148.93  leaf_1    2.427
u_lane1/u_corr_gate   1598.64, 2148.93  leaf_1    2.427
u_reorder1.u_gate     1598.88, 2332.26  leaf_1    2.434
u_lane2/u_entry_gate  2639.76, 2148.93  leaf_2    2.425
u_lane2/u_corr_gate   2651.76, 2148.93  leaf_2    2.425
u_reorder2.u_gate     2652.00, 2332.26  leaf_2    2.432
u_lane3/u_entry_gate  3693.36, 2148.93  leaf_3    2.422
u_lane3/u_corr_gate   3705.36, 2148.93  leaf_3    2.422
u_reorder3.u_gate     3705.60, 2332.26  leaf_3    2.430
====================  ================  ========  ====================

