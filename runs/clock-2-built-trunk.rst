Built trunk against its plan
============================

These runs put the routed clk_core trunk beside its plan at all twelve
regional gates and traced, gate by gate, why the built spread exceeds the
planned one. They also added the SRAM clock pins to the clock report. Every
figure comes from ``make clock-report`` (func mode, slow corner, no OCV for
the gates), from probes in the same flat session, or from the routed DEF.
Three layouts were read:

.. list-table::
   :header-rows: 1

   * - run
     - layout
   * - clock-2a
     - the top and lane of ``rebuild-3``
   * - clock-2b
     - the next rebuild of the top, ECO stage key ``70b4e884dc89``
   * - clock-2c
     - the rebuild of both levels after it, content key ``71c1e9b93193``

The page "Built clk_core trunk against its plan" holds the tables of the last
layout that the report was run on.

Most of the spread is planned
-----------------------------

The 0.013 ns that the trunk plan page used to state came from an older
floorplan, whose lane clock sites gave no pin-to-gate delay. The current plan
adds the lane's own delay from its ``clk_core`` pin through the entry buffer
(``sg13g2_buf_4``) to its gates, 0.132 to 0.136 ns, so the lane gates are
planned about 0.12 ns after the reorder gates of the same leaf. The plan now
states a spread of 0.124 ns (0.129 ns for clock-2c), and the trunk plan page
has been copied again from the current floorplan.

The built spread adds three things to that. The page's split of two gates of
clock-2c (trunk, branch, leaf and last stage) shows where::

   trunk spread: plan 0.129 ns, built 0.193 ns
   u_lane1/u_corr_gate   branch_west_0  leaf_1_0    leaf_1_1     -0.014      +0.049       +0.023     +0.036
   u_reorder3.u_gate     branch_east_0  leaf_3_0    leaf_3_1     -0.018      +0.035       +0.009     +0.001

.. list-table::
   :header-rows: 1

   * - share of the built spread
     - clock-2a
     - clock-2b
     - clock-2c
   * - planned spread
     - 0.124 ns
     - 0.124 ns
     - 0.129 ns
   * - lane entry buffer slower than the lane reports it
     - +0.018 ns
     - +0.019 ns
     - +0.020 ns
   * - reorder gate stub, estimated 0.010 ns, routed 0.000 ns
     - +0.010 ns
     - +0.010 ns
     - +0.010 ns
   * - one leaf later than another at its lane pin, beyond the plan
     - +0.038 ns (west late)
     - +0.009 ns (east late)
     - +0.035 ns (west late)
   * - built spread
     - 0.190 ns
     - 0.162 ns
     - 0.193 ns
   * - latest gate, earliest gate
     - ``u_lane1`` gates, ``u_reorder3``
     - ``u_lane2`` gates, ``u_reorder0``
     - ``u_lane1`` gates, ``u_reorder3``

Lane entry buffer
-----------------

The lane's clock stage measures the pin-to-gate delay in its own session,
where an ``sg13g2_buf_8`` driving cell stands at the pin and the entry
buffer sees a 0.025 ns edge. In the top, the pin hangs at the end of the
leaf net, which also carries the reorder gate and an antenna diode, and the
edge arrives at 0.061 to 0.067 ns. Timed alone on its routed views, the lane
gives 0.131 ns from pin to gate with the driving cell and 0.151 ns with a
0.064 ns transition at the pin. Flat, it gives 0.149 to 0.156 ns. Every lane
gate therefore comes 0.018 to 0.020 ns later than planned, against its own
reorder gate. The lane would have to measure its clock sites at the slew
that the top delivers for the plan to count this. That change was not tried.

Reorder gate stub
-----------------

Each leaf's last net runs along the channel to the lane pin and up about
209 um to the reorder gate. The plan estimates that stub on the default
signal layers and puts the reorder gate 0.010 ns after the lane pin. Routed,
the stub lies on TopMetal1 (141 to 210 um of it) and costs 0.000 to 0.003
ns. Every reorder gate therefore comes about 0.010 ns earlier than planned
against its lane pin. This widens the spread because the earliest gate is
always a reorder gate and the latest a lane gate.

Leaf against leaf
-----------------

The rest differs from one routing to the next. The trunk reaches its centre
buffer 0.04 to 0.06 ns earlier than planned, mostly in its first two stages,
where the estimate gives the vertical run of ``trunk_0`` 58 fF and the
extraction 32 to 40 fF. That is common to all gates and cancels in the
spread. From the centre on, every branch and leaf net carries more
capacitance than planned (the plan estimates about 0.10 fF/um, and the
extracted branch and leaf runs hold 0.11 to 0.14 fF/um), and the routers add
jogs onto Metal4 and TopMetal1 to some of them. Whichever side has the
longer jogs arrives later. In clock-2c these nets set the west side 0.035 ns late:

.. list-table::
   :header-rows: 1

   * - net (clock-2c)
     - routed
     - straight
     - wire
     - plan wire
     - effect
   * - ``trunk_6_out``, centre, three loads
     - 1,035 um
     - 949 um
     - 141.4 fF
     - 107.9 fF
     - both branches +0.020 to 0.025 ns, and a 0.153 ns edge (0.124 ns planned) into both first branch buffers
   * - ``branch_west_2_out``
     - 550 um (42 um of jogs)
     - 507 um
     - 77.9 fF
     - 50.3 fF
     - +0.021 and +0.023 ns to ``leaf_0_0`` and ``leaf_1_0``, and a 0.097 ns edge into them
   * - ``branch_east_2_out``
     - 510 um
     - 507 um
     - 60.2 fF
     - 50.3 fF
     - +0.008 ns to ``leaf_2_0`` and ``leaf_3_0``, and a 0.081 ns edge into them
   * - ``leaf_1_0_out``
     - 271 um (20 um of jogs)
     - 253 um
     - 37.5 fF
     - 24.8 fF
     - with the slower edge, +0.023 ns on leaf 1 against +0.009 ns on leaf 3
   * - ``leaf_1_1_out``, lane pin and reorder gate
     - 248 um
     - 217 um
     - 50.6 fF
     - 39.4 fF
     - +0.016 ns to the lane pin, against +0.012 ns on leaf 3

Gate by gate in clock-2c, counted from the plan:

.. list-table::
   :header-rows: 1

   * - gates
     - difference
     - causes
   * - ``u_lane0`` gates
     - +0.079 ns
     - trunk (-0.014), west branch edge and jogs (+0.048), slow edge into ``leaf_0_0`` (+0.019), last net (+0.010), entry buffer (+0.018)
   * - ``u_reorder0.u_gate``
     - +0.054 ns
     - as ``u_lane0`` up to the pin, less the stub estimate
   * - ``u_lane1`` gates
     - +0.094 ns
     - as ``u_lane0``, with the jogs and the heavier last net of leaf 1 (+0.023 and +0.016); the latest gates
   * - ``u_reorder1.u_gate``
     - +0.066 ns
     - as ``u_lane1`` up to the pin, less the stub estimate
   * - ``u_lane2`` and ``u_lane3`` gates
     - +0.062 and +0.056 ns
     - trunk (-0.018), the edge into the first branch buffer (+0.035 on the branch), leaf (+0.011 and +0.009), last net (+0.015 and +0.012), entry buffer
   * - ``u_reorder2.u_gate``, ``u_reorder3.u_gate``
     - +0.032 and +0.027 ns
     - as their lanes up to the pin, less the stub estimate; ``u_reorder3`` is the earliest gate

In clock-2a the same west nets were long (``branch_west_2_out`` 543 um and
73.2 fF, ``leaf_1_0_out`` 268 um and 38.4 fF), and the spread came to
0.190 ns with the same latest and earliest gates. In clock-2b the east branch
took the jog instead (``branch_east_0_out`` 398 um, 49.1 fF against 41.9 fF
on the west), so the east gates came last and the spread fell to 0.162 ns.
No change was made to the trunk, because the spread is within its 0.25 ns
limit and every gate is within 4.7% of its plan.

SRAM clock pins
---------------

The report meant to leave the SRAMs out of insertion and skew, but it
skipped them by their macro property, which the flat link leaves unset. All
24 SRAM clock pins were counted as registers. They are now found by their
masters and reported on their own rows::

   clk_core  u_lane0       7271       3.857       3.943       4.006     0.150
   clk_core  u_lane0    SRAM u_delay_line.u_sram.u_sram/A_CLK         3.767, -0.175 from the mean, before the window
                        hold in    +0.243 ns  u_lane0/u_delay_line.buffer_word[19][47]$_DFFE_PP0P_/Q -> u_lane0/u_delay_line.u_sram.u_sram/A_DIN[47]
   clk_core  u_lane0    SRAM u_tap_store.u_sram.u_sram/A_CLK          3.724, -0.219 from the mean, before the window

.. list-table::
   :header-rows: 1

   * - figure
     - clock-2b, SRAMs counted
     - clock-2b, SRAMs apart
     - clock-2c, SRAMs apart
   * - clk_core skew, all registers
     - 0.274 ns
     - 0.221 ns
     - 0.295 ns
   * - clk_core skew in each lane
     - 0.260 ns
     - 0.176 ns
     - 0.150 ns
   * - lane SRAMs before the lane's earliest register
     - counted as its earliest register
     - 0.06 to 0.08 ns
     - 0.09 to 0.13 ns
   * - reorder banks outside the top's window
     - counted
     - ``u_reorder0``, 0.005 ns early
     - ``u_reorder0``, 0.002 ns early
   * - worst slack into or out of an SRAM outside its window, func mode
     - 
     - +0.215 ns (hold into a tap store)
     - +0.172 ns (hold into a tap store)

The lane SRAMs sit on the entry gate's tree, 0.16 to 0.22 ns before the mean
of the lane's registers, so each is clocked before its level's window, and
every path into and out of them has positive slack in both modes.

The new checks were each seen to fail once on a bad input, on clock-2b. A
copy of the plan with ``u_lane1/u_entry_gate`` moved to 1.800 ns failed the
gate row::

   clock report: FAIL  u_lane1/u_entry_gate within 10% of its plan (+12.7%)

A copy of the constraints that delays the clock net into
``u_lane2/u_delay_line.u_sram.u_sram`` by 0.6 ns put that SRAM after the
window and failed it on hold::

   clock report: FAIL  clk_core u_lane2/u_delay_line.u_sram.u_sram clocked outside the registers' window, worst slack -0.392 ns

Not checked: the SRAM paths at the fast corner, where hold is usually
tightest, because the report reads the slow corner only. The two changes
that would bring the plan closer to the routed trunk (lane clock sites at
the top's slew, and the trunk nets estimated on their held layers) were not
tried. The clk_core insertion and skew figures of the earlier runs counted
the SRAMs and are not comparable with these.
