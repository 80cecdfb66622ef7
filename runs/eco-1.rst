Run eco-1: functional ECO of release 1.2 on release 1.1's routed layouts
=========================================================================

The change
----------

Release 1.2 adds the lane register ``PEAK`` (0x08, the peak of the last
search result that the lane took) and raises the top's ``ID`` to
0x5354_0101 (interface specification, Lane registers and Top registers).
Release 1.1 stays frozen: its RTL, scripts and constraints are unchanged, and
``make`` rebuilds its databases. The change is applied to copies:

* ``eco/eco1/rtl.patch``: ``lane_regs`` gains the 18-bit ``peak`` register
  with its read at 0x08 (read-only, so a write gets error 0x01, and 0x09 and
  above stay unknown); ``lane_framer`` brings out ``search_taken``, the
  cycle in which it takes a search result, which loads it; ``pkt_decoder``'s
  ``BLOCK_ID`` becomes 0x5354_0101.
* ``eco/eco1/model.patch``, ``tb_lane.patch``, ``tb_top.patch``: the model
  and both benches, with the tests of ``PEAK`` and ``ID``.
* ``make eco1-src`` applies them to a copy under ``build/eco1/src``, and
  ``make eco1-synth`` synthesizes the patched RTL with release 1.1's script
  and constraints.

How the ECO is made
-------------------

1. The proof (``tools/eco_points.tcl``) compares release 1.1's synthesized
   netlist with the patched one register by register and lists the
   registers whose next state differs, each with a counterexample. The
   random simulation of ``flow/lib/eco_cones.py`` (65,536 patterns, the
   counterexamples among them) confirms the list and finds the new
   registers: 19 changed in the lane (``u_regs.cfg_rdata[17:0]`` and
   ``u_regs.cfg_error[0]``) and 18 new (``u_regs.peak``), one changed at the
   top (``u_pkt_decoder.response_word0[0]``).
2. The values that every counterexample shares, kept to those whose flip
   takes the difference away, form the cube under which the old and new
   cones differ: in the lane, a read of address 0x08 being decided
   (``state`` DECIDE, no tap, no write, ``cfg_lane_en`` high); at the top, a
   read of the top register 0x00 being answered.
3. Each changed register keeps its old cone and gets a multiplexer that
   takes, under the cube, the patched cone with the cube's values folded in
   (in the lane, ``peak[k]`` itself; at the top, the constant 1). Nets of the
   layout that carry the same function are used where they exist, and a new
   load goes on a layout net only while it stays one load under the fanout
   limit.
4. The new registers are scan flops, behind three enable gates (synthesis
   makes at most eight registers a gate), each with the buffer that every
   enable gate has, on the leaf under the entry gate with the fewest loads.
   They are stitched into chain 9 after ``u_regs.cfg_error[0]``, behind a
   delay cell because their clock arrives later. Their clears come from the
   reset leaves of ``u_regs``' own registers.
5. ``flow/lib/eco_edit.tcl`` applies the edits to the routed database, takes
   out the fillers around each new cell, places the new cells with every
   kept cell locked, sizes them with every kept cell and net held, and
   routes the touched nets incrementally. Antennas, fill and the views
   follow. Nothing is swept, because no old cell is left without a load.

Whole new cones were tried first: 138 cells added and 85 removed in the
lane, 553 nets routed again against a goal of 460, and a setup miss of
0.19 ns on the new read path at the slow corner, because the copied mux tree
was long and placed where room was. The cube patch added 53 cells, removed
none and routed 156 nets again.

What changed
------------

The record run ``record-3`` (``make signoff-record`` on a tree equal to
commit 9e76d2f, with release 1.1's layouts and the ECO's already built) ended
with::

   SIGNOFF PASS str_lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS str_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   eco1 signoff scripts: PASS: eco1-scan-shift eco1-flat-timing eco1-views-vs-flat eco1-utilization eco1-reset-xcheck eco1-clock-watch eco1-clock-report
   SIGNOFF RUN: layouts PASS, str_lane_eco1 PASS, str_top_eco1 PASS, project checks PASS, 51 minutes

It ran with ``--record``, which wrote the ECO configurations' rows of
``runs/signoff.csv``; its DRC included the kit's extra rules. The frozen
check of each level, against release 1.1's routed DEF::

   lane: ports, pins, pin_order, outline, placement, clock_tree, layer/TopMetal1, layer/TopVia1: 0 changes
         (frozen.except allows the 18 u_regs.peak registers and the 3 gates with their buffers on the clock tree)
         cells_added 53, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 158 (goal at most 460)
   top:  ports, pins, pin_order, outline, placement, clock_tree, layer/TopMetal2, layer/TopVia2: 0 changes
         cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 37 (goal at most 162)

The patch's synthesized cone and the cells that the ECO added:

.. list-table::
   :header-rows: 1

   * - level
     - registers changed
     - registers added
     - cells added
     - cells removed
   * - lane
     - 19 (``u_regs.cfg_rdata[17:0]``, ``u_regs.cfg_error[0]``)
     - 18 (``u_regs.peak``) as scan flops
     - 53: 18 scan flops, 3 enable gates with 3 buffers, 18 multiplexers
       for ``cfg_rdata``, an and2 that clears ``cfg_error[0]``'s bit under
       the select, the select (2 nor4, a nor2, an and4 and an and3) with its
       inverse and 3 buffers, and one delay cell on the scan path
     - 0
   * - top
     - 1 (``u_pkt_decoder.response_word0[0]``)
     - 0
     - 8: the select (3 nor4, 2 and4, an inverter), a buffer and the or2
       that forces bit 0 under it
     - 0

Sign-off figures, release 1.1 against release 1.2:

.. include:: eco-1/str_lane.rst

.. include:: eco-1/str_top.rst

The lane's worst setup path is now a read of a register into
``cfg_rdata`` through the new multiplexer, +0.320 ns at the slow corner
(release 1.1: +0.626 ns in the shift mode). The top's shift setup rose from
+0.678 to +0.975 ns at the slow corner because the lane's view now carries
the corrected reset arc (run record ``views-2``).

The project checks on the ECO'd layouts (``make eco1-signoff-scripts``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.1
   * - scan shift
     - lane 10 chains, 7,800 registers, chain 9 826 long; top 44 chains,
       33,829 registers, longest 826
     - lane 7,782 registers; top 33,757, longest 808
   * - flat timing, setup / hold
     - +0.087 / +0.041 ns; the worst setup path runs from the top's
       ``u_pkt_decoder.lane_clock_en[1]`` into ``u_lane1``'s reset
       synchronizer, slowed by the new load on ``cfg_lane_en``'s input
       buffer
     - +0.433 / +0.041 ns
   * - views against flat, largest difference
     - 0.169 ns of hold at ``pkt_out_data[20]`` (port budget reference); the
       reset pins agree to 0.1 ps
     - 0.656 ns of shift setup at ``u_lane0/rst_core_n``
   * - clk_core insertion / skew
     - 4.106 / 0.265 ns over 31,785 registers, the new ones included
     - 4.074 / 0.234 ns over 31,713
   * - clk_smp insertion / skew
     - 1.538 / 0.030 ns
     - 1.538 / 0.030 ns
   * - trunk spread, regional gates
     - 0.192 ns; +3.2% to +6.3% of plan
     - 0.192 ns; +3.2% to +6.3%
   * - utilization, lane / top region routed
     - 56.6% / 56.2%
     - 56.5% / 56.2%
   * - four-state reset check, gated-clock check
     - pass on the patched RTL; 12 of 12 runs of each bench
     - pass; 12 of 12
   * - equivalence of the ECO'd netlists with the patched RTL
     - lane and top proved (``make eco1-equiv``)
     - placed lane and synthesized top proved against release 1.1's RTL

Coverage on the patched RTL by the patched benches: lane 99.68% of lines
and 99.22% of branches, top 99.32% and 98.98%. Mutants: lane 27 of 30 and 17
of 20 control, top 28 of 30 and 19 of 20, the same survivors as in release
1.1, in logic that the ECO does not change. The new tests fail on release
1.1's RTL and on an RTL that loads ``PEAK`` on every search.

What failed on the way
----------------------

* Whole-cone copies (above): over the reroute goal and 0.19 ns short.
* The first reuse of layout nets matched by name: a net that kept its
  synthesis name in the layout carried another function there, and the
  ECO'd lane failed the equivalence proof at ``u_regs.cfg_error[0]``. Nets
  are now matched by their function simulated on the layout itself.
* New instances were first made with unescaped names; sign-off then found
  49 nets without parasitics, since the extracted names did not meet the
  netlist's. They are now escaped as the database escapes flattened names.
* The first new clears took the root of ``u_regs``' reset tree, which put 18
  loads on it and failed the reset bound by 0.055 ns; then the gates'
  common leaf got 10 loads, over the fanout limit.
* A repair with a setup margin of 0.8 ns could not help, since thousands of
  kept endpoints lie under that margin and the repair goes by the worst one;
  it also moved one kept cell by 0.48 um. The repair now only sizes new
  cells and moves none.
* PEAK first loaded on every search that ended. The lane bench then saw the
  symbol after a lock symbol, whose correlation started at the moved
  boundary, overwrite the lock peak, and random power-up state load it after
  reset. The specification now loads only the results that the lane takes,
  and the RTL patch follows.

Not checked
-----------

* No mutant of the change itself was drawn by sign-off's mutant check; an
  RTL that loads ``PEAK`` on every search stood in and fails the new tests.
* The specification names only the cycle of a write of 1 to ``CTRL.run``
  among the results that do not load ``PEAK``; whether a search that ends a
  few cycles later loads it is open, and the bench accepts either value
  within 32 samples of a stop or restart.
* The top's own Liberty views keep the reset arc that the model writer
  derives from the functional mode; only the lane's views carry the
  correction.
* Density rules were not run (no fill). The release run of release 1.2
  (``make signoff`` under ``--release`` from a clean clone of 6995d88) passed
  and is recorded in ``runs/release-1.2.rst``.
