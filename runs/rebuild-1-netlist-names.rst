Netlist names and rebuild from the final RTL
============================================

The first whole sign-off of the lane (``signoff-lane-1.rst``) could not read
its final netlist. The scan step gave each buffer of the scan enable tree the
name of the net that it drives, which DEF allows and Verilog does not::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

The top had the same fault in its clock trunk and sample H, whose buffers
drove nets of their own names (219 pairs, ``trunk_0`` first).

Fix
---

Every cell that the flow creates now has a name of its own, apart from the
net that it drives:

.. list-table::
   :header-rows: 1

   * - cells
     - cell names
     - net names
   * - scan enable tree
     - ``scan_en_buf_L_N``
     - ``scan_en_tree_L_N``
   * - top trunk, sample H and top taps
     - as in the trunk plan (``trunk_0``, ``leaf_2_1``)
     - the cell's name with ``_out``
   * - lane port buffers of ``scan_en`` and ``test_mode``
     - ``NAME_port_buf``
     - ``NAME_port``
   * - lane clock entry and balance buffers
     - ``clock_entry_buf``, ``clock_balance_buf_N``
     - ``clock_entry``, ``clock_balance_N``
   * - top branch delay cells
     - ``BRANCH_delay_buf``
     - ``BRANCH_delay``

The router's own buffering, repair, antenna, tie and fill cells already take
names that no net takes. Every stage now refuses to save a database in which
an instance carries the name of a net or port, and the floorplan check lists
such instances. On the earlier databases both checks fail as they should::

   check: FAIL  netlist names  1107 instances named as a net or port, first scan_en_tree_0_0
   Error: flow: 219 instances carry the name of a net or port, first trunk_0, trunk_1, trunk_2, trunk_3, trunk_4

Rebuild
-------

Both levels were then synthesized from the current RTL (framer acquisition,
search index decode, equalizer port register, the lane reset's test-mode
bypass of ``cfg_lane_en``, the top's port registers and per-lane reset
register) and taken through every stage with the make targets
(``rebuild-1``). The router ran on eight pinned cores at the lane and on the
top's own four. The top's stages of that pass ran on working copies of its
scripts that were committed later (port buffers, trunk and H nets at double
spacing without the double width, tree nets on the default rule).

After the RTL freeze (the tone merge's busy count) and the lane's pin-to-gate
delay in the trunk plan, both levels were built again from the committed
sources (``rebuild-2``). The lane came out with the same final DEF, byte for
byte, so its figures and sign-off below hold for both passes. The top figures
below are those of ``rebuild-2``. No instance of either final netlist carries
a net's name, and the floorplan check passes on the placed and the routed
databases of both levels.

Timing at each stage is the slow corner with 5% OCV for setup and the worst of
both corners for hold, as the stage reports it. Placement is timed at the
slow corner alone, with ideal clocks.
The columns by corner come from a second session on each saved database.

.. list-table::
   :header-rows: 1

   * - level and stage
     - setup WNS (ns)
     - hold WNS (ns)
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - lane placement
     - 0.918
     - -0.491
     - 0.918 / 2.133
     - -0.491 / -0.210
   * - lane clock tree
     - 0.749
     - 0.100
     - 0.749 / 2.027
     - 0.155 / 0.093
   * - lane routed, extracted
     - 0.763
     - 0.071
     - 0.763 / 2.537
     - 0.170 / 0.071
   * - top placement
     - 0.932
     - -0.389
     - 0.932 / 1.851
     - -0.389 / -0.180
   * - top clock tree
     - 0.435
     - 0.062
     - 0.395 / 1.528
     - 0.211 / 0.060
   * - top routed, extracted
     - 0.448
     - 0.065
     - 0.448 / 1.559
     - 0.188 / 0.065

The second session reads the top's clock-tree database 0.04 ns worse in setup
than the stage itself, at the FFT output register (``fft_smp_data[30]``).
Both are placement estimates, and the route stage times the extracted wires.

The lane's global route ended with 2 gcell edges over the adjusted capacity
(all with free tracks) and the detailed route with no violation. The top's
global route kept 1,049 tracks over the adjusted capacity on 897 edges,
against 7,668 tracks in ``top-route-7``, and its detailed route ended with no
violation. Neither level has an antenna violation after routing.

The flat clock report of both levels passes in both modes::

   u_lane0/u_entry_gate          1.993      2.029       1.8%
   u_reorder0.u_gate             1.871      1.880       0.5%
   pass  trunk spread 0.190 ns, at most 0.25 ns
   clk_core  all          31737       3.648       4.043     0.396
   clk_smp   all           2044       1.478       1.513     0.034

Every regional gate is now within 2.4% of its plan. The routed top before
this work read the lane gates 12.3 to 12.9% late, and ``rebuild-1`` 6.3 to
7.2% late. The plan now counts the lane's delay from its pin to the gates,
and the trunk rule changed in between as well.

Sign-off of the rebuilt lane
----------------------------

Slack, electrical, parasitics and structure were run on the rebuilt lane
(an export of commit 266f299, whose build folder held ``rebuild-1``, because
the main build folder was in use by a sign-off of the top)::

   FAIL  structure    7 of 8 items passed, 14 s
           fail pending/*: nothing fails under the pending row str_lane:structure: remove the row
   PASS  electrical   19 of 19 items passed, 82 s
   FAIL  parasitics   3 of 4 items passed, 84 s
           fail pending/*: nothing fails under the pending row str_lane:parasitics: remove the row
   PASS  slack        39 of 39 items passed, 84 s
   figures: period_ns=7.5 setup_slack_ns=0.78236 hold_slack_ns=0.064498

The netlist is read, every loaded net has parasitics at the three corners,
and the two checks fail only on their pending rows, which are now stale.
The worst setup path is the tap store's read of bit 0 (``A_DOUT[0]`` to
``u_tap_store.read_data[0]``, 0.782 ns), through an ``sg13g2_buf_1`` that
repair put in for capacitance and that drives 108 fF at a 0.69 ns slew.
The shift mode has 4.371 ns of setup and 0.092 ns of hold slack.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``route-3``, ``top-route-7``)
     - after
   * - lane synthesized cells
     - 48,067
     - 48,297
   * - lane outline (um)
     - 991.20 x 2010.96
     - 994.56 x 2014.74
   * - lane cells and utilization, without fill
     - 54,550, 55.0%
     - 56,340, 55.5%
   * - lane setup and hold, sign-off
     - 0.973 and 0.072 ns
     - 0.782 and 0.064 ns
   * - lane clk_core insertion and skew, pin to register
     - 1.906 and 0.136 ns
     - 1.905 and 0.194 ns
   * - instances named as nets, lane and top
     - 801 and 219
     - 0 and 0
   * - top die (um)
     - 4065.12 x 2543.94
     - 4078.56 x 2551.50
   * - top cells, without fill
     - 18,211 (297,121 um2)
     - 18,611 (309,052 um2)
   * - top setup and hold, route stage
     - 0.051 and 0.051 ns
     - 0.448 and 0.065 ns
   * - top tracks over the adjusted capacity
     - 7,668
     - 1,049
   * - lane gates against the trunk plan
     - 12.3 to 12.9% late
     - 0.5 to 2.4% late

Not checked here
----------------

The rtl, equiv, crossings, gate simulation, power and ir checks, which the
old netlist stopped, were not run on the rebuilt lane, and no sign-off check
was run on the rebuilt top. The kit's DRC and LVS, the scan shift and the flat
timing across the hierarchy were not run on either level.
