Run release-1.2: release sign-off of the functional ECO from a clean clone
===========================================================================

What ran
--------

A clean clone of commit 6995d88, with ``build/`` linked to an empty folder
under /var/cache and HOME empty, ran ``make signoff`` (the release bars,
``SIGNOFF_JOBS=14``, ``THREADS=4``) on 24 December from 05:55. It rebuilt
release 1.1's synthesis and both layouts to GDS with the top's hold ECO and
every hand-off view, applied the patches to copies of the RTL, model and
benches, synthesized the patched RTL, ran the ECO of the lane and then of
the top on release 1.1's routed databases with their GDS and views, ran the
whole sign-off of ``str_lane_eco1`` and then of ``str_top_eco1`` with
``--release``, then every project check on the ECO'd layouts and the proof of
both ECO'd netlists against the patched RTL. It ended with::

   SIGNOFF RUN: layouts PASS, str_lane_eco1 PASS, str_top_eco1 PASS, project checks PASS, 40 minutes

Under ``--release`` the record check compared each ECO configuration's main
figures with ``runs/signoff.csv`` as run ``record-3`` wrote them, and passed.
The ECO'd DEF files, netlists and edits equal ``record-3``'s line for line
apart from their date lines. After the run, ``git status`` in the clone
showed a clean tree. A first attempt on commit 91d1345 stopped after 5
minutes: the lane's edits key read the patched netlist before synthesis had
made it, which commit 6995d88 mended; a second, on 6702ebd, was stopped on
purpose after two code commits that leave the edits unchanged, so that the
release runs on the final code.

Verdicts
--------

Lane, SIGNOFF PASS with 31 checks, and top, SIGNOFF PASS with 32 checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  frozen       9 of 9 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  corners      12 of 12 items passed, 263 s
   PASS  slack        39 of 39 items passed, 267 s
   PASS  bench        16 of 16 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  macros       11 of 11 items passed, 440 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 575 s
   PASS  constrained  19 of 19 items passed, 575 s
   PASS  exceptions   3 of 3 items passed, 575 s
   PASS  sdc          23 of 23 items passed, 576 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  drc          3 of 3 items passed, 636 s
   PASS  lvs          11 of 11 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 703 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS str_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  crossings    5 of 5 items passed, 24 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  corners      12 of 12 items passed, 65 s
   PASS  slack        45 of 45 items passed, 65 s
   PASS  constrained  19 of 19 items passed, 91 s
   PASS  clocks       10 of 10 items passed, 91 s
   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  sdc          23 of 23 items passed, 96 s
   PASS  frozen       8 of 8 items passed, 100 s
   PASS  rtl          6 of 6 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  routing      6 of 6 items passed, 288 s
   PASS  macros       11 of 11 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  bench        16 of 16 items passed, 405 s
   PASS  drc          3 of 3 items passed, 492 s
   PASS  power        4 of 4 items passed, 527 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  lvs          11 of 11 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS str_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF RUN: layouts PASS, str_lane_eco1 PASS, str_top_eco1 PASS, project checks PASS, 40 minutes

Project checks::

   eco1 signoff scripts: PASS: eco1-scan-shift eco1-flat-timing eco1-views-vs-flat eco1-utilization eco1-reset-xcheck eco1-clock-watch eco1-clock-report
   equiv: PASS, str_lane netlist equals the RTL
   equiv: PASS, str_top netlist equals the RTL

Figures
-------

Every figure equals ``record-3``'s (``runs/eco-1.rst``) but the top's setup
slack, which reads +0.557 ns in both (0.55675 against 0.55741 ns).
The release bars leave out the kit's extra DRC rules, which ``record-3`` ran
and passed. Density rules were not run at either level.
