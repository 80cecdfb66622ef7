Run release-1.1: release sign-off from a clean clone
=====================================================

What ran
--------

A clean clone of commit 9ef2e5b, with ``build/`` linked to an empty folder
under /var/cache and HOME empty, ran ``make signoff`` (the release bars,
``SIGNOFF_JOBS=14``, ``THREADS=4``) on 24 December from 01:11. It rebuilt
synthesis, both layouts to GDS with the top's hold ECO and every hand-off
view, ran the whole sign-off of the lane and then of the top with
``--release``, and then every project check. It ended with::

   SIGNOFF RUN: layouts PASS, str_lane PASS, str_top PASS, project checks PASS, 34 minutes

Under ``--release`` the record check compared each level's main figures with
``runs/signoff.csv`` as run ``record-2`` wrote it, and passed. Every figure
of both levels equals ``record-2``'s. After the run, ``git status`` in the
clone showed a clean tree: the built trunk page that the clock report rewrote came out equal to the committed one.

Verdicts
--------

Lane, SIGNOFF PASS with 30 checks::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  bench        16 of 16 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  corners      12 of 12 items passed, 209 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  slack        39 of 39 items passed, 219 s
   PASS  crossings    7 of 7 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  constrained  19 of 19 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  sdc          23 of 23 items passed, 288 s
   PASS  macros       11 of 11 items passed, 393 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  lvs          11 of 11 items passed, 428 s
   PASS  gatesim      24 of 24 items passed, 428 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  rtl          7 of 7 items passed, 577 s
   PASS  drc          3 of 3 items passed, 614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, SIGNOFF PASS with 31 checks::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 7 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  crossings    5 of 5 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 20 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  parasitics   3 of 3 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 58 s
   PASS  corners      12 of 12 items passed, 59 s
   PASS  slack        45 of 45 items passed, 59 s
   PASS  clocks       10 of 10 items passed, 86 s
   PASS  constrained  19 of 19 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 86 s
   PASS  exceptions   3 of 3 items passed, 86 s
   PASS  sdc          23 of 23 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  routing      6 of 6 items passed, 249 s
   PASS  macros       11 of 11 items passed, 323 s
   PASS  bench        16 of 16 items passed, 420 s
   PASS  drc          3 of 3 items passed, 422 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  lvs          11 of 11 items passed, 431 s
   PASS  power        4 of 4 items passed, 433 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks::

   signoff scripts: PASS: clock-report scan-shift flat-timing views-vs-flat utilization reset-xcheck clock-watch reviews

Figures
-------

The release's figures, with release 1.0's beside them, are in the README
(Targets and results) and, for power by kind and unit, in
``runs/power-1.rst``. Some lines of the project checks::

   clock report: clk_core  all          31713       3.840       3.986       4.074     0.234
   clock report: clk_smp   all           2044       1.508       1.524       1.538     0.030
   clock report: pass  trunk spread 0.192 ns, at most 0.25 ns
   flat timing: PASS, func mode at the fast corner: setup WNS 1.658 ns, TNS 0.000 ns, 0 endpoints below 0; hold WNS 0.041 ns, TNS 0.000 ns, 0 endpoints below 0
   flat timing: PASS, func mode at the slow corner: setup WNS 0.433 ns, TNS 0.000 ns, 0 endpoints below 0; hold WNS 0.190 ns, TNS 0.000 ns, 0 endpoints below 0
   scan_shift: PASS, 44 chains hold all 33757 registers, the longest 808
   utilization: PASS, str_lane start: 36651 cells of 788986 um2 and macros of 164030 um2 in a core of 1833362 um2, 51.98%, within 0.5 points of 52.0%
   utilization: PASS, str_top start: 7083 cells of 213704 um2 and macros of 770133 um2 in a top region of 1897953 um2, 51.84%, within 0.5 points of 52.0%
   views against flat: done, largest difference 0.6560 ns at shift setup u_lane0/rst_core_n; table in build/views_vs_flat/table.txt

Not run or left out: the DRC deck's density rules at both levels (no metal
fill is drawn), and the kit's extra DRC rules, which sign-off leaves out of a
release run of over 10,000 cells; ``record-2`` ran them on the same layouts
and passed.
