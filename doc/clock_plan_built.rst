Built clk_core trunk against its plan
=====================================

``make clock-report`` writes this page with ``scripts/clock_report.tcl`` from the routed
top after the hold ECO (``build/spares/pnr/str_top/final.v`` and
``build/spares/pnr/str_top/final.spef``) with the lane's netlist
``build/spares/pnr/str_lane/final.v`` and parasitics
``build/spares/pnr/str_lane/str_lane_slow.spef`` below each lane instance. The content key
of these four files, without the date lines of the parasitics, is d4605353b25b. Arrivals
are timed in func mode at the slow corner without OCV, as the clk_core trunk plan times
them. The planned figures come from the plan that the same top's floorplan wrote
(``build/pnr/str_top/reports/clock_plan.rst``).

The planned spread over the twelve gates is 0.129 ns and the built spread is 0.220 ns. The
report fails if any gate is more than 10% off its plan or the built spread exceeds 0.25
ns.

Gates
-----

====================  ============  ==========  ===============  ==============  ============
gate                  planned (ns)  built (ns)  difference (ns)  difference (%)  within limit
====================  ============  ==========  ===============  ==============  ============
u_lane0/u_entry_gate  1.932         2.048       +0.116           +6.0            yes
u_lane0/u_corr_gate   1.932         2.048       +0.116           +6.0            yes
u_reorder0.u_gate     1.805         1.892       +0.087           +4.8            yes
u_lane1/u_entry_gate  1.931         2.043       +0.112           +5.8            yes
u_lane1/u_corr_gate   1.931         2.043       +0.112           +5.8            yes
u_reorder1.u_gate     1.804         1.889       +0.085           +4.7            yes
u_lane2/u_entry_gate  1.930         2.009       +0.079           +4.1            yes
u_lane2/u_corr_gate   1.930         2.009       +0.079           +4.1            yes
u_reorder2.u_gate     1.803         1.855       +0.052           +2.9            yes
u_lane3/u_entry_gate  1.929         2.075       +0.146           +7.6            yes
u_lane3/u_corr_gate   1.929         2.075       +0.146           +7.6            yes
u_reorder3.u_gate     1.802         1.915       +0.113           +6.3            yes
====================  ============  ==========  ===============  ==============  ============

Where the difference arises
---------------------------

Each gate's difference is split along its path at the inputs of the planned buffers. The
trunk share runs from the port to the first buffer of the gate's branch, the branch share
to the first buffer of the leaf, and the leaf share to the leaf's last buffer. The last
stage is that buffer and its net, and for a lane gate also the lane's own path from its
``clk_core`` pin to the gate. The shares add up to the difference.

====================  =============  ==========  ===========  ==========  ===========  =========  ===============
gate                  branch entry   leaf entry  last buffer  trunk (ns)  branch (ns)  leaf (ns)  last stage (ns)
====================  =============  ==========  ===========  ==========  ===========  =========  ===============
u_lane0/u_entry_gate  branch_west_0  leaf_0_0    leaf_0_1     +0.010      +0.051       +0.019     +0.037
u_lane0/u_corr_gate   branch_west_0  leaf_0_0    leaf_0_1     +0.010      +0.051       +0.019     +0.037
u_reorder0.u_gate     branch_west_0  leaf_0_0    leaf_0_1     +0.010      +0.051       +0.019     +0.007
u_lane1/u_entry_gate  branch_west_0  leaf_1_0    leaf_1_1     +0.010      +0.051       +0.020     +0.031
u_lane1/u_corr_gate   branch_west_0  leaf_1_0    leaf_1_1     +0.010      +0.051       +0.020     +0.031
u_reorder1.u_gate     branch_west_0  leaf_1_0    leaf_1_1     +0.010      +0.051       +0.020     +0.004
u_lane2/u_entry_gate  branch_east_0  leaf_2_0    leaf_2_1     +0.008      +0.032       +0.010     +0.029
u_lane2/u_corr_gate   branch_east_0  leaf_2_0    leaf_2_1     +0.008      +0.032       +0.010     +0.029
u_reorder2.u_gate     branch_east_0  leaf_2_0    leaf_2_1     +0.008      +0.032       +0.010     +0.002
u_lane3/u_entry_gate  branch_east_0  leaf_3_0    leaf_3_1     +0.008      +0.032       +0.010     +0.096
u_lane3/u_corr_gate   branch_east_0  leaf_3_0    leaf_3_1     +0.008      +0.032       +0.010     +0.096
u_reorder3.u_gate     branch_east_0  leaf_3_0    leaf_3_1     +0.008      +0.032       +0.010     +0.063
====================  =============  ==========  ===========  ==========  ===========  =========  ===============

Buffers
-------

The loads and the extracted wire capacitance at the slow corner are those of the buffer's
output net.

=============  =====================  ===================  ===============  =====  =========
buffer         planned at input (ns)  built at input (ns)  difference (ns)  loads  wire (fF)
=============  =====================  ===================  ===============  =====  =========
trunk_0        0.044                  0.038                -0.006           1      29.4
trunk_1        0.201                  0.174                -0.027           1      33.1
trunk_2        0.346                  0.306                -0.040           1      42.5
trunk_3        0.484                  0.446                -0.038           1      42.9
trunk_4        0.621                  0.590                -0.031           1      44.5
trunk_5        0.759                  0.736                -0.023           1      45.1
trunk_6        0.896                  0.883                -0.013           3      133.4
branch_west_0  1.085                  1.095                +0.010           1      41.6
branch_west_1  1.253                  1.280                +0.027           1      38.9
branch_west_2  1.387                  1.423                +0.036           2      73.3
leaf_0_0       1.531                  1.592                +0.061           1      29.3
leaf_0_1       1.666                  1.746                +0.080           3      56.1
leaf_1_0       1.531                  1.592                +0.061           1      30.4
leaf_1_1       1.666                  1.747                +0.081           3      49.2
branch_east_0  1.085                  1.093                +0.008           1      38.7
branch_east_1  1.252                  1.275                +0.023           1      36.1
branch_east_2  1.385                  1.415                +0.030           2      57.5
leaf_2_0       1.529                  1.569                +0.040           1      29.8
leaf_2_1       1.664                  1.714                +0.050           3      49.4
leaf_3_0       1.529                  1.569                +0.040           1      30.7
leaf_3_1       1.664                  1.714                +0.050           3      123.0
top_logic_0    1.088                  1.091                +0.003           2      67.7
=============  =====================  ===================  ===============  =====  =========