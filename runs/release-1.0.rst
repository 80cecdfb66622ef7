Run release-1.0: release sign-off from a clean clone
=====================================================

What ran
--------

A clean clone of commit 304c612, with ``build/`` linked to an empty folder
under /var/cache and HOME empty, ran ``make signoff`` (the release bars,
``SIGNOFF_JOBS=14``, ``THREADS=4``) on 23 December from 16:50. It rebuilt
synthesis, both layouts to GDS with the top's hold ECO and every hand-off
view, ran the whole sign-off of the lane and then of the top with
``--release``, and then every project check. It ended with::

   SIGNOFF RUN: layouts PASS, str_lane PASS, str_top PASS, project checks PASS, 33 minutes

Under ``--release`` the record check compared each level's main figures with
``runs/signoff.csv`` as run ``record-1`` wrote it, and passed (16 and 19
items). The layouts equal those of ``record-1``: the final DEFs and netlists
of both levels and the top's SPEF are byte for byte the same as in that
build; the lane's corner SPEF and its GDS differ only in their date stamps.
Every figure equals ``record-1``'s.

Verdicts
--------

Lane, SIGNOFF PASS with 30 checks::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  crossings    7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  placement    3 of 3 items passed, 125 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  corners      12 of 12 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  macros       11 of 11 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 293 s
   PASS  constrained  19 of 19 items passed, 293 s
   PASS  exceptions   3 of 3 items passed, 293 s
   PASS  sdc          23 of 23 items passed, 294 s
   PASS  routing      6 of 6 items passed, 346 s
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  power        4 of 4 items passed, 475 s
   PASS  lvs          11 of 11 items passed, 482 s
   PASS  drc          3 of 3 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  ir           2 of 2 items passed, 587 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_tone_latency_cycles=7 synth_cells=48297 die_area_um2=2.0038e+06 core_area_um2=1.9847e+06 cell_area_um2=9.3286e+05 wire_length_um=2.59e+06 power_mw=54.033 period_ns=7.5 setup_slack_ns=0.47363 hold_slack_ns=0.034238 timed_endpoints=44050 exceptions=10 excepted_endpoints=12820 max_delays_ns=11
   SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, SIGNOFF PASS with 31 checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  crossings    5 of 5 items passed, 27 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  electrical   19 of 19 items passed, 61 s
   PASS  slack        45 of 45 items passed, 62 s
   PASS  corners      12 of 12 items passed, 63 s
   PASS  clocks       10 of 10 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 88 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  sdc          23 of 23 items passed, 89 s
   PASS  rtl          6 of 6 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  power        4 of 4 items passed, 448 s
   PASS  macros       11 of 11 items passed, 461 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  lvs          11 of 11 items passed, 471 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  ir           2 of 2 items passed, 516 s
   PASS  drc          3 of 3 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_dmp_occupancy_pct=77.22 bench_dmp_occupancy_data_pct=88.25 bench_sustained_msps=125 bench_disable_other_lanes_msps=125 synth_cells=9803 die_area_um2=1.0406e+07 core_area_um2=1.0361e+07 cell_area_um2=3.1097e+05 wire_length_um=2.894e+06 power_mw=243.81 period_ns=7.5 setup_slack_ns=0.49003 hold_slack_ns=0.093993 timed_endpoints=14335 exceptions=7 excepted_endpoints=1874 max_delays_ns=11.5
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks: ``signoff scripts: PASS: clock-report scan-shift flat-timing
views-vs-flat utilization reset-xcheck clock-watch reviews``.

Figures beside the last recorded sign-off before the closure
-------------------------------------------------------------

``signoff-lane-4`` and ``signoff-top-4`` signed off the layout of commit
66657c7; their clock and size figures came from the build ``rebuild-3`` of the
same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - signoff-lane-4 / signoff-top-4
   * - sign-off verdict (lane / top)
     - PASS, 30 checks / PASS, 31 checks, under --release
     - PASS, 29 / 30 checks, without the release bars
   * - lane setup / hold slack (ns)
     - +0.474 / +0.034
     - +0.782 / +0.064
   * - top setup / hold slack, lanes by their views (ns)
     - +0.490 / +0.094
     - +0.364 / +0.103
   * - flat setup / hold, both modes, slow and fast (ns)
     - +0.221 / +0.023
     - +0.238 / +0.053
   * - top by the views against flat, largest difference
     - 0.0696 ns, at a port budget's reference register
     - not run
   * - DRC and LVS (lane / merged top)
     - pass / pass; density and the kit's extra rules not run
     - pass / pass; density not run
   * - clk_core insertion / skew, both modes (ns)
     - 4.143 / 0.333
     - 4.043 / 0.396
   * - clk_smp insertion / skew (ns)
     - 1.554 / 0.035
     - 1.513 / 0.034
   * - trunk spread at the twelve gates (ns)
     - 0.186 (planned 0.129)
     - 0.190
   * - built against planned latency, every gate
     - +3.9% to +6.8%
     - within 2.4% (of an earlier plan)
   * - tone in to equalized tone out
     - 7 cycles
     - 7 cycles
   * - sustained rate, four lanes
     - 125 MS/s, demapper busy 88.25% of data symbols
     - the same
   * - static IR drop (lane / top)
     - 0.052% at 54.0 mW / 0.097% at 243.8 mW
     - 0.04% at 55.0 mW / 0.13% at 247.3 mW
   * - cells after synthesis (lane / top)
     - 48,297 / 9,803
     - 48,297 / 9,799
   * - utilization at the start, routed (lane / top region)
     - 51.9%, 55.3% / 52.3%, 56.5%
     - 51.9%, 55.5% / 52.3%, 56.4%
   * - coverage, lines / branches (lane; top)
     - 99.7% / 99.2%; 99.3% / 99.0%
     - the same
   * - mutants caught, all / control (lane; top)
     - 26 of 30 / 17 of 20; 28 of 30 / 18 of 20
     - 26 of 30 / 17 of 20; 26 of 30 / 18 of 20
   * - scan shift
     - 44 chains, 33,757 registers, longest 808
     - the same

Not run
-------

* The DRC deck's density rules, at both levels: no metal fill is drawn in the
  GDS files, and the density rules are judged after fill, which the chip's
  fill step adds.
* The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells (note ``the kit's extra rules were not run: this is a release
  of over 10,000 cells``). The ``record-1`` runs, not under the release bars,
  ran them and passed.
* The gated clocks are not watched by the sign-off benches, which may not
  reach inside the design; ``make clock-watch`` ran among the project checks
  and passed.

Followed as a new user
----------------------

The README's steps were followed from fresh clones, each with ``build/``
linked to an empty folder under /var/cache:

* ``bash .ci/run`` with an empty HOME on a clone of a377ecc: it installed its
  packages, ran ``make ci`` and printed ``CI PASS`` after 18 minutes, with a
  sign-off run of the top sharing the machine;
* ``make signoff`` on a clone of 304c612: the run above, whose first step is
  ``make views``. ``make views`` alone was also run from an empty ``build/``
  in the working tree at the start of the closure runs (15:10 to 15:21).

What did not work as written, and was fixed before the release run: with
the two levels' sign-off started side by side, the top's LVS stopped with
``error inside/str_lane: nothing shows that this macro is clean``, since it
takes the lane's inside as clean only from a finished lane run; and two makes
started at once raced on the lane's floorplan content key (``rm: cannot
remove 'build/pnr/str_lane/floorplan.key.new'``). ``make signoff`` now runs
the lane's sign-off and then the top's, directly and not through make.
