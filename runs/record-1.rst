Run record-1: whole sign-off of both levels with --record
=========================================================

What ran
--------

Both levels were built to GDS with their hand-off views by ``make views`` from
an empty ``build/`` (23 December, 15:10 to 15:21; the top's hold ECO
included), then signed off whole with ``--record`` on those layouts:

* lane: ``make signoff-lane SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` on the
  tree of commit e210911, 15:44 to 16:20;
* top: ``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on the
  tree of commit 7eef2bd, 16:21 to 16:47, after the lane's run had ended.

The two commits differ only in ``scripts/clock_watch.sh``, which sign-off does
not read. A first top run, started beside the lane's, was stopped: its LVS
reported ``error inside/str_lane: nothing shows that this macro is clean``,
because the lane's run with DRC and LVS passed on the same GDS had not ended.
``make signoff`` has since run the two levels in order. An earlier first
attempt of the lane's run stopped at once on sign-off's design check
(``bench/inside``) on the clock watches then bound inside the benches; the
watches moved to ``make clock-watch`` (record of the interface bounds,
section Testbench checks).

The lane's figures equal those that ``runs/signoff.csv`` held from the clean
clone of 7c2e428, so the record left the lane's rows as they were; the top's
rows were renewed (commit 304c612).

Verdicts
--------

Lane, SIGNOFF PASS with 29 checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  crossings    7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  placement    3 of 3 items passed, 323 s
   PASS  antenna      1 of 1 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 555 s
   PASS  grid         7 of 7 items passed, 580 s
   PASS  lvs          11 of 11 items passed, 662 s
   PASS  bench        16 of 16 items passed, 698 s
   PASS  electrical   19 of 19 items passed, 765 s
   PASS  parasitics   3 of 3 items passed, 768 s
   PASS  corners      12 of 12 items passed, 769 s
   PASS  slack        39 of 39 items passed, 769 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  power        4 of 4 items passed, 1031 s
   PASS  macros       11 of 11 items passed, 1107 s
   PASS  exceptions   3 of 3 items passed, 1297 s
   PASS  constrained  19 of 19 items passed, 1297 s
   PASS  clocks       16 of 16 items passed, 1297 s
   PASS  sdc          23 of 23 items passed, 1298 s
   PASS  rtl          7 of 7 items passed, 1302 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 1393 s
   PASS  mutants      2 of 2 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 1851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tone_latency_cycles=7 synth_cells=48297 die_area_um2=2.0038e+06 core_area_um2=1.9847e+06 cell_area_um2=9.3286e+05 wire_length_um=2.59e+06 power_mw=54.033 period_ns=7.5 setup_slack_ns=0.47363 hold_slack_ns=0.034238 timed_endpoints=44050 exceptions=10 excepted_endpoints=12820 max_delays_ns=11
   SIGNOFF PASS str_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, SIGNOFF PASS with 30 checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 8 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  crossings    5 of 5 items passed, 27 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  electrical   19 of 19 items passed, 77 s
   PASS  slack        45 of 45 items passed, 77 s
   PASS  corners      12 of 12 items passed, 79 s
   PASS  rtl          6 of 6 items passed, 90 s
   PASS  clocks       10 of 10 items passed, 147 s
   PASS  constrained  19 of 19 items passed, 148 s
   PASS  exceptions   3 of 3 items passed, 148 s
   PASS  sdc          23 of 23 items passed, 149 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  macros       11 of 11 items passed, 418 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  power        4 of 4 items passed, 480 s
   PASS  lvs          11 of 11 items passed, 560 s
   PASS  ir           2 of 2 items passed, 567 s
   PASS  gatesim      24 of 24 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_dmp_occupancy_pct=77.22 bench_dmp_occupancy_data_pct=88.25 bench_sustained_msps=125 bench_disable_other_lanes_msps=125 synth_cells=9803 die_area_um2=1.0406e+07 core_area_um2=1.0361e+07 cell_area_um2=3.1097e+05 wire_length_um=2.894e+06 power_mw=243.81 period_ns=7.5 setup_slack_ns=0.49003 hold_slack_ns=0.093993 timed_endpoints=14335 exceptions=7 excepted_endpoints=1874 max_delays_ns=11.5
   SIGNOFF PASS str_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - str_lane
     - str_top
     - str_top in signoff-top-4
   * - setup slack (ns)
     - +0.474
     - +0.490
     - +0.364
   * - hold slack (ns)
     - +0.034
     - +0.094
     - +0.103
   * - power (mW)
     - 54.03
     - 243.81 (each lane counted with 54.03)
     - 247.33
   * - static IR drop, worst rail
     - 0.052% (VDD, 0.63 mV)
     - 0.097% (VSS, 1.17 mV)
     - 0.13%
   * - cells after synthesis
     - 48,297
     - 9,803
     - 9,799
   * - coverage, lines / branches
     - 99.68% / 99.22%
     - 99.32% / 98.98%
     -
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - die area (um2)
     - 2,003,780
     - 10,406,400
     - 10,406,400

The top's worst setup endpoint in func mode is the ``fft_smp_data`` register
behind the ``fft_smp_ready`` input (+0.500 ns at the slow corner) and its
worst hold endpoints are reorder bank read registers' scan inputs (+0.094 ns
at the fast corner). The differences from signoff-top-4 (layout of commit
66657c7) were not traced figure by figure; the changes between the two
layouts are the reset budgets split between the levels, the routed repair's
setup margin of 0.45 ns, the views' extraction and the constraints that came
with them.

Project checks on the same layouts
----------------------------------

``make signoff-scripts THREADS=4`` in the same tree after both runs
(16:49 to 16:51) printed ``signoff scripts: PASS: clock-report scan-shift
flat-timing views-vs-flat utilization reset-xcheck clock-watch reviews``:

* clock report: clk_core insertion 4.143 ns and skew 0.333 ns over 31,713
  registers in both modes, clk_smp 1.554 / 0.035 ns, trunk spread 0.186 ns
  (planned 0.129 ns), every gate within +3.9% to +6.8% of its plan
  (``doc/clock_plan_built.rst``);
* flat timing: func mode slow setup +0.221 ns and fast hold +0.023 ns, shift
  mode slow setup +0.449 ns and fast hold +0.063 ns;
* views against flat: largest difference 0.0696 ns, at func setup of
  ``u_fft_arbiter.fft_smp_data[15]``, a port budget's reference register
  (record parasitics-1);
* scan shift: 44 chains, 33,757 registers, longest 808;
* utilization: lane 51.93% and top region 52.29% at the start;
* four-state reset check, gated-clock check (12 of 12 runs of each bench)
  and review runs: pass.

Not run
-------

The DRC deck's density rules (sign-off's ``[decks] density``) were not run at
either level: no metal fill is drawn in these GDS files, and the density
rules are judged after fill, which the chip's fill step adds.
