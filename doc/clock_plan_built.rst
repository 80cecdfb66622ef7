Built clk_core trunk against its plan
=====================================

``make clock-report`` writes this page with ``scripts/clock_report.tcl`` from the routed
top after the hold ECO (``build/spares/pnr/str_top/final.v`` and
``build/spares/pnr/str_top/final.spef``) with the lane's netlist
``build/spares/pnr/str_lane/final.v`` and parasitics
``build/spares/pnr/str_lane/str_lane_slow.spef`` below each lane instance. The content key
of these four files, without the date lines of the parasitics, is 851347274c49. Arrivals
are timed in func mode at the slow corner without OCV, as the clk_core trunk plan times
them. The planned figures come from the plan that the same top's floorplan wrote
(``build/pnr/str_top/reports/clock_plan.rst``).

The planned spread over the twelve gates is 0.129 ns and the built spread is 0.161 ns. The
report fails if any gate is more than 10% off its plan or the built spread exceeds 0.25
ns.

Gates
-----

====================  ============  ==========  ===============  ==============  ============
gate                  planned (ns)  built (ns)  difference (ns)  difference (%)  within limit
====================  ============  ==========  ===============  ==============  ============
u_lane0/u_entry_gate  1.934         2.015       +0.081           +4.2            yes
u_lane0/u_corr_gate   1.934         2.015       +0.081           +4.2            yes
u_reorder0.u_gate     1.807         1.864       +0.057           +3.2            yes
u_lane1/u_entry_gate  1.933         2.019       +0.086           +4.4            yes
u_lane1/u_corr_gate   1.933         2.019       +0.086           +4.4            yes
u_reorder1.u_gate     1.806         1.865       +0.059           +3.3            yes
u_lane2/u_entry_gate  1.932         2.010       +0.078           +4.0            yes
u_lane2/u_corr_gate   1.932         2.010       +0.078           +4.1            yes
u_reorder2.u_gate     1.805         1.858       +0.053           +2.9            yes
u_lane3/u_entry_gate  1.931         2.012       +0.081           +4.2            yes
u_lane3/u_corr_gate   1.931         2.013       +0.082           +4.2            yes
u_reorder3.u_gate     1.804         1.860       +0.056           +3.1            yes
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
u_lane0/u_entry_gate  branch_west_0  leaf_0_0    leaf_0_1     +0.016      +0.035       +0.009     +0.021
u_lane0/u_corr_gate   branch_west_0  leaf_0_0    leaf_0_1     +0.016      +0.035       +0.009     +0.022
u_reorder0.u_gate     branch_west_0  leaf_0_0    leaf_0_1     +0.016      +0.035       +0.009     -0.002
u_lane1/u_entry_gate  branch_west_0  leaf_1_0    leaf_1_1     +0.016      +0.034       +0.007     +0.028
u_lane1/u_corr_gate   branch_west_0  leaf_1_0    leaf_1_1     +0.016      +0.034       +0.007     +0.028
u_reorder1.u_gate     branch_west_0  leaf_1_0    leaf_1_1     +0.016      +0.034       +0.007     +0.001
u_lane2/u_entry_gate  branch_east_0  leaf_2_0    leaf_2_1     +0.014      +0.029       +0.011     +0.025
u_lane2/u_corr_gate   branch_east_0  leaf_2_0    leaf_2_1     +0.014      +0.029       +0.011     +0.025
u_reorder2.u_gate     branch_east_0  leaf_2_0    leaf_2_1     +0.014      +0.029       +0.011     +0.000
u_lane3/u_entry_gate  branch_east_0  leaf_3_0    leaf_3_1     +0.014      +0.028       +0.011     +0.029
u_lane3/u_corr_gate   branch_east_0  leaf_3_0    leaf_3_1     +0.014      +0.028       +0.011     +0.029
u_reorder3.u_gate     branch_east_0  leaf_3_0    leaf_3_1     +0.014      +0.028       +0.011     +0.004
====================  =============  ==========  ===========  ==========  ===========  =========  ===============

Buffers
-------

The loads and the extracted wire capacitance at the slow corner are those of the buffer's
output net.

=============  =====================  ===================  ===============  =====  =========
buffer         planned at input (ns)  built at input (ns)  difference (ns)  loads  wire (fF)
=============  =====================  ===================  ===============  =====  =========
trunk_0        0.045                  0.040                -0.005           1      28.7
trunk_1        0.202                  0.177                -0.025           1      30.3
trunk_2        0.347                  0.307                -0.040           1      43.8
trunk_3        0.485                  0.446                -0.039           1      52.4
trunk_4        0.623                  0.598                -0.025           1      44.6
trunk_5        0.760                  0.749                -0.011           1      42.7
trunk_6        0.898                  0.894                -0.004           3      128.1
branch_west_0  1.087                  1.103                +0.016           1      42.5
branch_west_1  1.255                  1.287                +0.032           1      37.7
branch_west_2  1.388                  1.430                +0.042           2      56.4
leaf_0_0       1.533                  1.584                +0.051           1      28.4
leaf_0_1       1.668                  1.728                +0.060           3      42.5
leaf_1_0       1.533                  1.583                +0.050           1      27.4
leaf_1_1       1.668                  1.726                +0.058           3      47.9
branch_east_0  1.086                  1.100                +0.014           1      36.6
branch_east_1  1.254                  1.279                +0.025           1      36.2
branch_east_2  1.387                  1.418                +0.031           2      57.8
leaf_2_0       1.531                  1.573                +0.042           1      31.2
leaf_2_1       1.666                  1.719                +0.053           3      44.9
leaf_3_0       1.531                  1.573                +0.042           1      31.2
leaf_3_1       1.666                  1.719                +0.053           3      48.0
top_logic_0    1.089                  1.098                +0.009           2      66.4
=============  =====================  ===================  ===============  =====  =========