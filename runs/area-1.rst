Run area-1: the area recovery of release 2.0
============================================

Release 2.0 rebuilds both levels from RTL with release 1.4's function and a
smaller lane, and lays both out again on the outline that the smaller lane
gives. The plan's section Area recovery of release 2.0 gives the changes and
the outline. This record gives the runs that decided them, the figures
before and after, and what failed on the way.

Baseline and result
-------------------

The baseline is the mainline RTL with the patches of ECO 1 and ECO 2 folded
in (commit 31b7436), synthesized with release 1.1's settings. The floorplan
derivation of ``make views`` prints the outline's basis, the synthesized
standard-cell area plus 14.515 um2 for each register::

   baseline     standard cells   36676 cells   677208 um2
                scan growth       7801 flops   113233 um2
   release 2.0  standard cells   33760 cells   583965 um2
                scan growth       6217 flops    90241 um2

That is 790,441 um2 before and 674,206 um2 after, 14.7% less, against the
target of at least 10%. ``python3 scripts/unit_size.py``, which keeps every
module, gives 793,581 and 678,465 um2 (-14.5%); its table by unit is in the
plan.

.. list-table:: Registers saved by change
   :header-rows: 1

   * - unit and change
     - registers saved
     - rule kept
   * - ``lag_correlator``: result registers removed, each lag streamed as it becomes final
     - 499
     - lag order and values as the search's fetch order was; ``corr_busy`` and ``corr_done`` unchanged
   * - ``window_search``: 18-bit energies, two passes with nine comparators
     - 780
     - ``search_done`` held to ``corr_done`` + 34 as in release 1.4; a stream without lag 0 is dropped
   * - ``tone_equalizer``: tap read in the transfer cycle
     - 74
     - no tap write can land between the read and the transfer; tone latency 6 cycles
   * - ``delay_line``: queue ends, write count and newest word computed
     - 108
     - window requests, beats and overrun flags keep their cycles, counts and order
   * - ``lane_framer``: copies of the FIFO word, word index, last word, ``window_w``
     - 72
     - samples, window announcements and start changes keep their cycles and order
   * - ``afe_capture``: samples packed in place in the FIFO word
     - 36
     - words, sample order and the FIFO's write cycle unchanged
   * - ``lane_regs``: constant error and status bits, tap epoch as a stale flag
     - 15
     - responses, error codes and the order against an epoch step unchanged
   * - lane
     - 1,584
     - 

Each change was judged at synthesis and at placement. Placed timing of the
lane at the slow corner with scan, gates, OCV and uncertainty stayed
positive: setup +0.947 ns for the baseline, +1.002 ns with the correlator
and search alone, and +0.966 ns with every change (the flow's
``3_place`` line), so no change needed more work before routing.

Search end and correlator clock
-------------------------------

With ``corr_done`` at cycle E, the two passes end at E+30 and a counter
holds ``search_done`` to E+34, the cycle of release 1.4. Every run of the
unit bench prints ``search_done came 34 to 34 cycles after corr_done``.
``make clock-watch`` on the final RTL (12 of 12 runs of each bench) gives
the latest correlator clock rise while locked at sample 582 of a
superframe (581 in one run), and at most 1,149 in the superframe of the
lock, against the specification's 600 and 1,244. These are release 1.4's
figures.

What failed on the way
----------------------

* The correlator and search unit bench, written from the specification
  and the model beside the new RTL, found that a search cleared by
  ``run_start`` kept ``search_busy`` high until E+34. ``run_start`` now ends
  that hold too; the bench then passed with seeds 1 to 3.
* The register file now ties bits 7:2 of ``cfg_error`` and bits 7:6 of the
  status word to 0. Sign-off's structure check failed the lane on eight
  constant outputs, and the crossings check failed the top on 32 crossings
  from these pins, which the lane's views give no arc. Both configurations
  now list them with the specification's reason.
* Sign-off's mutant check reads the RTL through another front end. On it,
  the new capture's indexed part-select lost samples, so that no lane
  bench run passed with no mutant on (``MISS: the lane did not lock`` in
  every run). Each unit was read through that front end alone, with the
  rest as written, and only ``afe_capture`` failed the lane bench. It now
  writes each slot by a case on the slot, and synthesis gives the same
  netlist byte for byte, so the layouts did not change.
* In a clean build the top's hold ECO asked sign-off to extract the lane
  from the final layout with spares, which does not exist yet. The lane
  configuration now takes its layout folder as a variable, set to the
  routed lane for that step.
* The top's spare stage wrote a cell list that still named the routed lane
  without spares, so the top's GDS merged that lane, and sign-off's LVS
  found the lane differing from its own GDS (record run). The map now takes
  the routed lane's folder by its own name.
* The layout picture took the reorder banks for partitions on the smaller
  die, and drew a wrong top region. SRAMs are now left out by name.

Equivalence with release 1.4
----------------------------

The correlator, search and equalizer change their ports or their latency,
so no proof against release 1.4's RTL applies to them. The delay line,
framer, capture and register file keep their ports. Release 1.4's
synthesized lane (commit 31b7436) was set against an RTL of release 1.4
with those four units of release 2.0 (``tools/equiv.tcl``, then the same
job with both resets held for 8 cycles). Both runs ended undecided::

   Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ from some power-up, but no difference was found after a reset
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1387 s; no-proof no relation between the registers was found

The locked benches, the unit bench and the mutants drawn from the new RTL
stand in. The netlists of release 2.0 are proved equal to their own RTL
(``make spares-equiv`` and sign-off's equiv and rtl checks).

Sign-off record
---------------

``signoff run signoff/str_lane.toml --record`` on the layouts of commit
703e4a5 (run ``record-5``) wrote the lane's rows of ``runs/signoff.csv``.
It passed 27 checks and failed two that the record does not need: the
structure check on the eight constant outputs, and the mutant check, which
could not run (above). Its figures met both goals of the release: 750,586
um2 of standard cells with the spares (at most 797,500) and 28.61 mW (at
most 33.04). The top's whole run failed crossings and LVS (above), and its
run of the kit's extra DRC rules was stopped after an hour, so the top's
rows were written by ``signoff run signoff/str_top.toml --record --only
bench,size,placement,routing,parasitics,corners,slack,constrained,exceptions,power``
on the same layouts. The RTL commits after 703e4a5 leave the synthesized
lane byte for byte, and the flow's content keys kept every stage.

Release run
-----------

From a clean clone of commit 5d16c9e beside the locked limits, with
``build/`` linked to an empty folder on 25 December, ``make signoff``
rebuilt both levels, added the spares, signed off both levels under
``--release`` and ran every project check (run ``release-2.0``). It
printed::

   SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   final signoff scripts: PASS: final-scan-shift final-flat-timing final-views-vs-flat final-utilization final-reset-xcheck final-clock-watch final-clock-report spare-report spares-reset-pins
   equiv: PASS, str_lane netlist equals the RTL
   equiv: PASS, str_top netlist equals the RTL
   reviews: PASS
   unit-search: PASS
   SIGNOFF RUN: layouts PASS, str_lane PASS, str_top PASS, project checks PASS, 48 minutes

Sign-off's lock check passed at both levels and the record check found
every main figure within the bars of ``record-5``; the lane's figures equal
the record's. The project checks gave clk_core 4.035 / 0.357 ns insertion
and skew over all registers in both modes, clk_smp 1.512 / 0.027 ns, a
trunk spread of 0.220 ns against 0.129 ns planned, every gate +2.9% to
+7.6% of its plan, flat timing +0.370 ns setup and +0.051 ns hold, the top's
views within 0.001 ns of flat timing at every reset pin, and a scan shift
through 44 chains and 27,569 registers. The top's views read 158 ps more
hold than flat timing at ``dmp_data[56]`` and 33 ps more setup at
``fft_smp_data[44]``, where the port budget's reference register differs
between the two sessions, as in earlier releases. Routed utilization is
56.6% in the lane and 56.9% in the top region.

The trunk spread of 0.220 ns leaves 30 ps to the limit, against 58 ps in
release 1.4, while the plan's own spread is the same (0.129 against 0.128
ns); the cause of the larger built spread was not traced.

Mutants
~~~~~~~

The lane's score on mutants drawn from the new RTL equals release 1.4's,
27 of 30 and 17 of 20. The top's is 26 of 30 and 19 of 20, against 28 of 30
and 19 of 20 in release 1.4, so that target is missed. Its two new
survivors come from the lane's changed RTL, and each was planted by hand
and run against the project's other benches:

* mutant 0, bit 0 of the second comparator's full-window sum stuck at 1:
  the correlator and search unit bench fails on it with each seed (one
  wrong result out of about 385 checks), and ``make unit-search-faults``
  keeps it as a planted fault;
* mutant 1, bit 7 of the window queue's first word stuck at 0 in its
  last-word sum: the lane bench fails on it in run ``test=stall,seed=6``.

The locked top bench misses both, and sign-off counts the top bench alone.
The lane's new survivor 105 (``run_start`` sends the search to its stream
phase) is caught by the unit bench and kept as a planted fault. Survivor 0
of the lane (``u_search.summed`` stuck at 1) passes every bench; read from
the RTL, the flag only qualifies updates that would write the values
already held.

Before and after
----------------

Generated by scripts/compare_runs.py from release 1.4's recorded figures
(``str_lane_eco2`` and ``str_top_eco2`` in ``runs/signoff.csv``) and the
report.json of the release run ``release-2.0``; rows that release 1.4's
record does not hold are left out. The top's cell area rose by 3,353 um2 with
the same synthesized cells; its cause was not traced.

.. list-table:: Lane, release 1.4 against release 2.0
   :header-rows: 1

   * - figure
     - release 1.4 (record-4)
     - release 2.0 (release-2.0)
   * - worst setup slack, both modes and corners (ns)
     - +0.318
     - +0.404
   * - worst hold slack, both modes and corners (ns)
     - +0.059
     - +0.077
   * - power (mW)
     - 33.04
     - 28.61
   * - die area (um2)
     - 1,851,680
     - 1,632,292
   * - cell area (um2)
     - 886,169
     - 750,586
   * - cells after synthesis
     - 36,676
     - 33,760
   * - wire length (um)
     - 2,219,020
     - 2,002,831

.. list-table:: Top, release 1.4 against release 2.0
   :header-rows: 1

   * - figure
     - release 1.4 (record-4)
     - release 2.0 (release-2.0)
   * - worst setup slack, both modes and corners (ns)
     - +0.546
     - +0.497
   * - worst hold slack, both modes and corners (ns)
     - +0.081
     - +0.085
   * - power (mW)
     - 153.35
     - 135.68
   * - die area (um2)
     - 9,764,680
     - 8,854,198
   * - cell area (um2)
     - 301,619
     - 304,972
   * - cells after synthesis
     - 7,072
     - 7,072
   * - wire length (um)
     - 3,009,200
     - 2,927,765

What was not checked
--------------------

* The DRC deck's density rules, and in the release run the kit's extra
  rules, which sign-off leaves out for a release of over 10,000 cells.
* A proof that the changed units behave as release 1.4's at the lane's
  ports (see Equivalence with release 1.4).
* Two runs of the specification's cases that no bench makes: two start
  changes merged into one rotation, and ``EVENTS`` written in the cycle of
  a lane disable.

