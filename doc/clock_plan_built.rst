Built clk_core trunk against its plan
=====================================

``make clock-report`` writes this page with ``scripts/clock_report.tcl`` from the routed
top after the hold ECO (``build/pnr/str_top/final.v`` and
``build/pnr/str_top/final.spef``) with the lane's netlist ``build/pnr/str_lane/final.v``
and parasitics ``build/pnr/str_lane/str_lane_slow.spef`` below each lane instance. The
content key of these four files is f4d5a1160892. Arrivals are timed in func mode at the
slow corner without OCV, as the clk_core trunk plan times them. The planned figures come
from the plan that the same top's floorplan wrote
(``build/pnr/str_top/reports/clock_plan.rst``).

The planned spread over the twelve gates is 0.129 ns and the built spread is 0.186 ns. The
report fails if any gate is more than 10% off its plan or the built spread exceeds 0.25
ns.

Gates
-----

====================  ============  ==========  ===============  ==============  ============
gate                  planned (ns)  built (ns)  difference (ns)  difference (%)  within limit
====================  ============  ==========  ===============  ==============  ============
u_lane0/u_entry_gate  1.997         2.098       +0.101           +5.1            yes
u_lane0/u_corr_gate   1.998         2.098       +0.100           +5.0            yes
u_reorder0.u_gate     1.872         1.945       +0.073           +3.9            yes
u_lane1/u_entry_gate  1.996         2.099       +0.103           +5.2            yes
u_lane1/u_corr_gate   1.997         2.100       +0.103           +5.1            yes
u_reorder1.u_gate     1.871         1.944       +0.073           +3.9            yes
u_lane2/u_entry_gate  1.995         2.130       +0.135           +6.8            yes
u_lane2/u_corr_gate   1.996         2.130       +0.134           +6.7            yes
u_reorder2.u_gate     1.870         1.975       +0.105           +5.6            yes
u_lane3/u_entry_gate  1.994         2.128       +0.134           +6.7            yes
u_lane3/u_corr_gate   1.995         2.128       +0.133           +6.7            yes
u_reorder3.u_gate     1.869         1.974       +0.105           +5.6            yes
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
u_lane0/u_entry_gate  branch_west_0  leaf_0_0    leaf_0_1     +0.036      +0.030       +0.007     +0.029
u_lane0/u_corr_gate   branch_west_0  leaf_0_0    leaf_0_1     +0.036      +0.030       +0.007     +0.028
u_reorder0.u_gate     branch_west_0  leaf_0_0    leaf_0_1     +0.036      +0.030       +0.007     +0.001
u_lane1/u_entry_gate  branch_west_0  leaf_1_0    leaf_1_1     +0.036      +0.030       +0.005     +0.032
u_lane1/u_corr_gate   branch_west_0  leaf_1_0    leaf_1_1     +0.036      +0.030       +0.005     +0.031
u_reorder1.u_gate     branch_west_0  leaf_1_0    leaf_1_1     +0.036      +0.030       +0.005     +0.002
u_lane2/u_entry_gate  branch_east_0  leaf_2_0    leaf_2_1     +0.031      +0.056       +0.013     +0.035
u_lane2/u_corr_gate   branch_east_0  leaf_2_0    leaf_2_1     +0.031      +0.056       +0.013     +0.034
u_reorder2.u_gate     branch_east_0  leaf_2_0    leaf_2_1     +0.031      +0.056       +0.013     +0.004
u_lane3/u_entry_gate  branch_east_0  leaf_3_0    leaf_3_1     +0.031      +0.056       +0.015     +0.032
u_lane3/u_corr_gate   branch_east_0  leaf_3_0    leaf_3_1     +0.031      +0.056       +0.015     +0.031
u_reorder3.u_gate     branch_east_0  leaf_3_0    leaf_3_1     +0.031      +0.056       +0.015     +0.003
====================  =============  ==========  ===========  ==========  ===========  =========  ===============

Buffers
-------

The loads and the extracted wire capacitance at the slow corner are those of the buffer's
output net.

=============  =====================  ===================  ===============  =====  =========
buffer         planned at input (ns)  built at input (ns)  difference (ns)  loads  wire (fF)
=============  =====================  ===================  ===============  =====  =========
trunk_0        0.049                  0.043                -0.006           1      34.2
trunk_1        0.216                  0.186                -0.030           1      32.8
trunk_2        0.370                  0.320                -0.050           1      52.1
trunk_3        0.514                  0.470                -0.044           1      60.6
trunk_4        0.657                  0.634                -0.023           1      54.7
trunk_5        0.800                  0.796                -0.004           1      45.0
trunk_6        0.944                  0.948                +0.004           3      149.9
branch_west_0  1.137                  1.173                +0.036           1      39.9
branch_west_1  1.308                  1.364                +0.056           1      40.1
branch_west_2  1.445                  1.507                +0.062           2      52.9
leaf_0_0       1.594                  1.660                +0.066           1      33.7
leaf_0_1       1.733                  1.806                +0.073           3      44.4
leaf_1_0       1.594                  1.660                +0.066           1      30.6
leaf_1_1       1.732                  1.803                +0.071           3      48.8
branch_east_0  1.136                  1.167                +0.031           1      46.8
branch_east_1  1.308                  1.363                +0.055           1      44.9
branch_east_2  1.444                  1.516                +0.072           2      64.2
leaf_2_0       1.592                  1.680                +0.088           1      33.8
leaf_2_1       1.731                  1.831                +0.100           3      49.4
leaf_3_0       1.592                  1.680                +0.088           1      36.2
leaf_3_1       1.730                  1.832                +0.102           3      46.5
top_logic_0    1.138                  1.166                +0.028           2      81.2
=============  =====================  ===================  ===============  =====  =========