Run verify-1: verification closure of release 2.1
=================================================

Release 2.1 keeps release 2.0's RTL, constraints, flow and layouts, and
changes the benches. The top bench now catches both survivors that release
2.0's RTL added to sign-off's top draw, the lane bench and the clock watch
run the specification's open cases, every unit bench under ``tb/`` is built
and run, and each new check is seen to fail on a planted fault. This record
gives the runs that show it, the mutant scores before and after, and what
stays open.

Former survivors
----------------

Sign-off draws its mutants from the RTL's text, which did not change, so the
draw of release 2.0 stands. The table gives each survivor of that draw that
a bench now catches, or the reason that none does.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - mutant
     - change
     - caught by
     - failing line, or cause
   * - top 0
     - bit 0 of the full-window sum of comparator 1 stuck at 1 (lane 2, P = 9 and 18)
     - top bench, run ``test=search,seed=11``
     - ``ERROR 295852.5 ns: lane 2: STATUS 0089120a (state 2 P 9 s 10 w 18) for P 10 with the first larger by 1, expected P 10 s 9 w 18``
   * - top 1
     - bit 7 of the window queue's first word stuck at 0 in its last-word sum (lane 3)
     - top bench, run ``test=fft_stalls,seed=12``
     - ``ERROR 403710.0 ns: lane 3: window at sample 30159 beat 115 is cc0f2bf0de4a, expected f44f2bf0de4a``
   * - lane 105
     - the search's phase sent to STREAM in place of IDLE at ``run_start``
     - the correlator and search unit bench alone
     - no port of the lane changes: the leftover lags complete a search about 55 samples into the new run, and the framer takes no result before position 543 of the new run's first symbol. The lane bench's new stop and restart sweeps gave the same cycle-by-cycle trace of the ``cfg_`` bus with and without the mutant.
   * - lane 0
     - ``u_search.summed`` stuck at 1
     - none
     - read from the RTL, the extra qualified cycles compare a window sum that changes only at a step, or update ``best`` and ``end_held`` between passes, which the next pass loads afresh. The equivalence checker left it undecided (see Proofs).
   * - lane 3
     - ``u_correlator.tag_active`` never reset
     - none
     - stray bits only update accumulators that the next correlation's first tag reloads, and a lag becomes final only through ``tag_last``, which is reset. Undecided.
   * - lane 10
     - the correlator gate's enable stuck at 1
     - ``make clock-watch`` (fault ``corr_gate_one``)
     - only the gated clock changes, and sign-off's count reads the bench alone. Undecided.
   * - top 15, 17
     - a reorder gate's enable stuck at 1, a bank's write clock inverted
     - ``make clock-watch`` (faults ``reorder_gate_on``, ``bank_clock_inverted``)
     - no port shows either, as in release 1.4
   * - top 96
     - bit 7 of a lane's ``EPOCH`` stuck at 0
     - none
     - needs 128 realignments, far beyond a short run
   * - lane 98, 99
     - the delay line's ``window_sent`` not reset, the FIFO's drain compare stuck at 1
     - none
     - as in release 1.4 (``runs/mutants-bounds.rst``)

New runs and their planted faults
---------------------------------

Each new case lives in an existing run, so each bench keeps its twelve runs
and passes every run that release 2.0's bench made. The stimulus of the
runs that give the power figures (the lane's ``test=lock,seed=1`` and the
top's ``test=workload,seed=1``) did not change.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - run
     - case
     - planted faults and how they fail
   * - top ``test=search,seed=11``
     - one-symbol locks on all lanes at shift 0 built from small impulses, so that the chosen prefix's two best windows tie or differ by exactly 1 energy unit, for P 8 to 23 and several times for P 9, 10, 18 and 19; the target on best(P) or one above best(P - 1); ``STATUS``, the status packet and ``PEAK`` against the model's search
     - both forms of top mutant 0, and a running maximum that keeps the last of equal windows (``>=``), which release 2.0's bench passed
   * - top ``test=fft_stalls,seed=12``
     - the lane bench's stall patterns on ``fft_smp_ready``: 384 cycles at a window's first beat, then 3 to 2,000 cycles at beat 0, 64 or 127, on lane 3 alone; ``DROPPED``, ``EVENTS.overrun`` and the delivered windows checked, a loss of timing accepted only with a second window waiting
     - top mutant 1, and a window taken as ready while its last words are still in the write buffer, which release 2.0's bench passed
   * - lane ``test=fifo_reset,seed=7`` and ``test=resets,seed=8``
     - a restart (79 writes) and a stop (76 writes) of timing with ``cfg_req`` in every cycle from 73 cycles before a weak sync symbol's load cycle to one after it; ``PEAK``, ``EVENTS.weak`` and ``STATUS`` per write, and the acquisition that follows against the model
     - the framer taking a result whose search ends two cycles after the write, for a restart and for a stop
   * - lane ``test=late,seed=4``
     - two start changes merged into one rotation (-1 and -3 samples at two sync symbols in a row, tones held back): one ``EPOCH`` step, one set of ``EVENTS.moved``, one status event, taps rotated by the sum
     - the pending change dropped from the merged rotation
   * - lane ``test=fifo_reset,seed=7``
     - timing started with the AFE paused one, two and three samples past a capture word, after an ``rst_smp_n`` that sets capture's word boundary; sample 0 must be the first packed sample, and two windows are checked against the model from it
     - capture clearing its part word whenever no sample is taken
   * - lane ``test=epoch,seed=5``
     - a write to ``EVENTS`` with ``cfg_req`` 0, 1 and 2 cycles before ``cfg_lane_en`` falls: ``EVENTS`` reads 0 after the lane returns, and no ``cfg_ack`` comes for the write
     - the register file's reset taken from ``rst_core_n`` alone, and an access kept over the disable

The clock watch (``make clock-watch``) gained three checks, each against the
interface specification's section Clocks or Top registers, and each caught
on planted faults in ``make clock-watch-faults``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - planted faults
   * - correlator clock after a stop of timing: no rise from the fourth cycle after the stopped search's load cycle, and a rise at every edge while a cut correlation waits
     - the gate on while timing is stopped, the gate off while a cut correlation waits
   * - reorder bank clocks in reset: no rise while ``rst_core_n`` is asserted or in the two cycles after, and only the 5-cycle tail while a cleared ``LANE_EN`` bit holds a lane in reset
     - the enable kept through reset, lane 3's gate on while stopped
   * - ``LANE_STATE`` stop bound at the register: bits L and 4+L fall together, at most 4 cycles after the latest of the ``LANE_EN`` response, the last ``dmp_`` beat and the last tone beat (worst seen 2 cycles, run ``test=lane_disable``)
     - a stop that waits for a gap at ``dmp_``, bit 4+L falling first

Unit benches
------------

The three unit benches that no target ran now build and pass under ``make
unit`` (with ``make unit-search``), each from a random start with seeds 1 to
3, and ``make unit-faults`` catches every planted fault of all four. The
tone-side bench had not built since release 1.2's ``PEAK`` ports, expected
error 0x01 at address 0x08, and the top units bench expected release 1.0's
``ID``; each bench was corrected to the interface specification, and no RTL
fault was found. Both targets take about 20 seconds together and run in CI.

Proofs
------

``make mutant-proofs`` compares each mutated unit with the unit as written at
its ports from reset, with the equivalence checker (``tests/cases/mutant_proofs.txt``).
Every proof ended undecided within its budget, so the target fails and the
three lane survivors stay listed as unproved:

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - verdict
     - also tried
   * - lane 0
     - ``window_search``
     - undecided at 556 s
     - two runs of 270 s; the open-tool stand-in (``make mutant-miter``), PDR for 900 s and for 1,193 s, undecided
   * - lane 3
     - ``lag_correlator``
     - undecided at 494 s
     - the register's power-up value as any value and as never seen at the ports; no stand-in, because a register resets to 1
   * - lane 10
     - ``str_lane``
     - undecided at 847 s
     - the gate's input pin is itself a compare point and differs by construction; with the gate bypassed, undecided at 710 s

A second try of lanes 0 and 3 after the release run, each with a budget of
3,000 s on six threads (``MUTANT_PROOF_BUDGET_S=3000``), also ended
undecided: the checker's search for a relation between the registers used up
its share at 2,384 s for lane 0 and at 1,879 s for lane 3, with no run found
in which the designs part.

``make mutant-proofs-faults`` shows the proof failing on ``summed`` stuck at
0, which the checker finds not equivalent at ``search_busy`` (487 s).

Specification
-------------

Writing the cases found five rules of the interface specification unclear.
Each was made precise with no fixed cycle changed: where sample 0 of a start
lies, and that a word which capture began before the start begins the new
stream; when the correlator clock stops after a stop of timing; the taps of
windows sent between two merged start changes; the ``cfg_req`` cycles of an
``EVENTS`` write that meets a lane disable; and the bank clocks in reset.

The first came from an earlier form of the top's stall case, which restarted
timing with the AFE quiet after it had stopped mid-word. The lane then
numbered its stream from the packed samples taken before the start, and the
bench, which numbered it from the first sample after the start, failed
(``first window after lock at sample 41121, the model locks at 40557 and
sends it at 41122``). The lane's behaviour stands in the specification, and
the lane bench's run ``test=fifo_reset`` now checks it: timing is started
with the AFE paused one, two and three samples past a capture word, and
sample 0 must be the first of the packed samples. A copy of capture that
clears its part word whenever no sample is taken fails it::

   [306699] MISS: sample 0 is stream sample 286174, 0 from the run write; with 1 samples packed before the start it must be 286173, the first of them

The same case first showed a fault of the clock watch itself: a stop of
timing three cycles after a lock cut short the correlation of the symbol
after the lock symbol, which the lane also correlates, and the watch judged
the stop by the lock symbol and reported the running clock as a miss. The
watch now judges such a stop by the symbol after the lock, and the planted
fault that holds the gate off while a cut correlation waits is now caught at
that very stop.

Release run
-----------

The release run (``release-2.1``) was ``make signoff`` on a clean clone of
commit 43186e5, placed beside the locked limits, with ``build/`` empty. It
ended in 51 minutes with::

   SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF RUN: layouts PASS, str_lane PASS, str_top PASS, project checks PASS, 51 minutes

The lock check passed at both levels. The project checks now include ``make
unit``, ``make unit-faults``, ``make bench-faults`` (6 of 6 faults caught by
the lane bench, 5 of 5 by the top bench) and ``make clock-watch-faults`` (11
of 11). The RTL did not change, so the layouts are release 2.0's. The
synthesized netlists, the routed and final netlists and the final DEFs of
both levels equal those of release 2.0's release run byte for byte, whose
build was still at hand. The GDS files differ only in the dates of their
library and structure headers: ``scripts/gds_digest.py``, which blanks them,
gives equal digests for the routed and the final GDS of both levels. No
figure that ``runs/signoff.csv`` records moved, so the file is unchanged.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - figure
     - release-2.0
     - release-2.1
   * - mutants, lane (all / control)
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - mutants, top (all / control)
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lane (lines / branches)
     - 99.67% / 99.26%
     - 99.84% / 99.56%
   * - coverage, top (lines / branches)
     - 99.31% / 99.02%
     - 99.31% / 99.02%
   * - bench simulation time in sign-off (lane / top)
     - 8.2 / 4.5 s
     - 17.4 / 3.6 s
   * - power (lane / top), sustained rate
     - 28.61 / 135.68 mW, 125 MS/s on four lanes
     - 28.61 / 135.68 mW, 125 MS/s on four lanes
   * - setup / hold (lane, top, flat)
     - +0.404 / +0.077, +0.497 / +0.085, +0.370 / +0.051 ns
     - +0.404 / +0.077, +0.497 / +0.085, +0.370 / +0.051 ns
   * - clock watch
     - 12 of 12 runs of each bench
     - 12 of 12 runs of each bench, with the three new checks; ``LANE_STATE`` fell at most 2 cycles after the latest event (bound 4)
   * - release run
     - 48 minutes
     - 51 minutes

The power figures come from the same runs with unchanged stimulus, and equal
release 2.0's to the last digit.

Open
----

* Sign-off's lane score stays 27 of 30 and 17 of 20, below the 28 and 18
  that catching every survivor would give: lane 0, 3, 10 and 105 change no
  port of the lane, and none is proved so.
* The top's score is 28 of 30 and 19 of 20; survivors 15 and 17 are caught
  by the clock watch alone, and 96 needs 128 realignments.
* The lane bench accepts either set of taps for windows sent between two
  merged start changes, where the specification now names the old taps.
* The clock watch leaves unjudged the stops that fall in the 4 to 10 cycles
  between the FIFO taking a word and the correlator receiving its sample,
  stops after a loss of timing and stops before a lock.
* When a start change is decided is not visible at the ports, so the merge
  case holds back the tones to make the merge certain.
* The specification gives no write-buffer size and only "about 512 samples"
  of stall before an overwrite, so the top bench judges a loss of timing as
  plausible rather than exact.
