Built clk_core trunk against its plan
=====================================

``make clock-report`` writes this page with ``scripts/clock_report.tcl`` from the routed
top after the hold ECO (``build/pnr/str_top/final.v`` and
``build/pnr/str_top/final.spef``) with the lane's netlist ``build/pnr/str_lane/final.v``
and parasitics ``build/pnr/str_lane/str_lane_slow.spef`` below each lane instance. The
content key of these four files, without the date lines of the parasitics, is
e13a1a4ea1a5. Arrivals are timed in func mode at the slow corner without OCV, as the
clk_core trunk plan times them. The planned figures come from the plan that the same top's
floorplan wrote (``build/pnr/str_top/reports/clock_plan.rst``).

The planned spread over the twelve gates is 0.128 ns and the built spread is 0.192 ns. The
report fails if any gate is more than 10% off its plan or the built spread exceeds 0.25
ns.

Gates
-----

====================  ============  ==========  ===============  ==============  ============
gate                  planned (ns)  built (ns)  difference (ns)  difference (%)  within limit
====================  ============  ==========  ===============  ==============  ============
u_lane0/u_entry_gate  1.969         2.093       +0.124           +6.3            yes
u_lane0/u_corr_gate   1.970         2.093       +0.123           +6.3            yes
u_reorder0.u_gate     1.844         1.944       +0.100           +5.4            yes
u_lane1/u_entry_gate  1.968         2.092       +0.124           +6.3            yes
u_lane1/u_corr_gate   1.969         2.092       +0.123           +6.2            yes
u_reorder1.u_gate     1.844         1.939       +0.095           +5.2            yes
u_lane2/u_entry_gate  1.967         2.061       +0.094           +4.8            yes
u_lane2/u_corr_gate   1.968         2.061       +0.093           +4.7            yes
u_reorder2.u_gate     1.843         1.908       +0.065           +3.5            yes
u_lane3/u_entry_gate  1.966         2.055       +0.089           +4.5            yes
u_lane3/u_corr_gate   1.967         2.055       +0.088           +4.5            yes
u_reorder3.u_gate     1.842         1.902       +0.060           +3.2            yes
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
u_lane0/u_entry_gate  branch_west_0  leaf_0_0    leaf_0_1     +0.014      +0.059       +0.022     +0.029
u_lane0/u_corr_gate   branch_west_0  leaf_0_0    leaf_0_1     +0.014      +0.059       +0.022     +0.028
u_reorder0.u_gate     branch_west_0  leaf_0_0    leaf_0_1     +0.014      +0.059       +0.022     +0.005
u_lane1/u_entry_gate  branch_west_0  leaf_1_0    leaf_1_1     +0.014      +0.057       +0.017     +0.035
u_lane1/u_corr_gate   branch_west_0  leaf_1_0    leaf_1_1     +0.014      +0.057       +0.017     +0.034
u_reorder1.u_gate     branch_west_0  leaf_1_0    leaf_1_1     +0.014      +0.057       +0.017     +0.007
u_lane2/u_entry_gate  branch_east_0  leaf_2_0    leaf_2_1     +0.012      +0.039       +0.013     +0.031
u_lane2/u_corr_gate   branch_east_0  leaf_2_0    leaf_2_1     +0.012      +0.039       +0.013     +0.030
u_reorder2.u_gate     branch_east_0  leaf_2_0    leaf_2_1     +0.012      +0.039       +0.013     +0.002
u_lane3/u_entry_gate  branch_east_0  leaf_3_0    leaf_3_1     +0.012      +0.036       +0.010     +0.031
u_lane3/u_corr_gate   branch_east_0  leaf_3_0    leaf_3_1     +0.012      +0.036       +0.010     +0.030
u_reorder3.u_gate     branch_east_0  leaf_3_0    leaf_3_1     +0.012      +0.036       +0.010     +0.002
====================  =============  ==========  ===========  ==========  ===========  =========  ===============

Buffers
-------

The loads and the extracted wire capacitance at the slow corner are those of the buffer's
output net.

=============  =====================  ===================  ===============  =====  =========
buffer         planned at input (ns)  built at input (ns)  difference (ns)  loads  wire (fF)
=============  =====================  ===================  ===============  =====  =========
trunk_0        0.047                  0.040                -0.007           1      30.3
trunk_1        0.211                  0.178                -0.033           1      36.2
trunk_2        0.361                  0.313                -0.048           1      48.5
trunk_3        0.502                  0.458                -0.044           1      57.2
trunk_4        0.643                  0.616                -0.027           1      52.2
trunk_5        0.784                  0.774                -0.010           1      40.4
trunk_6        0.925                  0.921                -0.004           3      130.7
branch_west_0  1.116                  1.130                +0.014           1      44.5
branch_west_1  1.287                  1.316                +0.029           1      52.2
branch_west_2  1.422                  1.470                +0.048           2      71.8
leaf_0_0       1.569                  1.642                +0.073           1      37.2
leaf_0_1       1.706                  1.802                +0.096           3      42.6
leaf_1_0       1.569                  1.640                +0.071           1      33.8
leaf_1_1       1.706                  1.794                +0.088           3      50.9
branch_east_0  1.116                  1.128                +0.012           1      46.3
branch_east_1  1.286                  1.315                +0.029           1      36.6
branch_east_2  1.420                  1.458                +0.038           2      62.9
leaf_2_0       1.567                  1.618                +0.051           1      32.7
leaf_2_1       1.704                  1.767                +0.063           3      47.0
leaf_3_0       1.567                  1.615                +0.048           1      29.6
leaf_3_1       1.704                  1.762                +0.058           3      47.3
top_logic_0    1.118                  1.126                +0.008           2      80.9
=============  =====================  ===================  ===============  =====  =========