Mutants caught by the interface bounds
======================================

The top's mutant check of the whole sign-off (Top sign-off passes) left four
of its 30 mutants alive. Two changed only the reorder bank clock of lane 3
(its gate enable stuck at 1, and bank 0's clock inverted at the macro's write
port), which no port shows in a simulation without delays. The other two
(``tone_sent[2]`` inverted in the merge, and the packet decoder's
``send_end`` stuck at 1) only delayed a lane's stop or the next request, for
which the interface specification gave no bound.

The interface specification now gives both bounds and says when each regional
clock gate stops its clock:

.. list-table::
   :header-rows: 1

   * - section
     - rule
     - design
     - bound
   * - Top registers
     - ``LANE_STATE`` bits L and 4+L fall after the lane's last beat at
       ``dmp_``, its last tone beat at ``fft_tone_`` and the end of the
       ``LANE_EN`` write's response
     - 1 or 2 cycles
     - 4 cycles
   * - Configuration packets
     - a waiting request header is taken after the response's last word has
       left ``pkt_out``
     - 2 cycles
     - 3 cycles
   * - Clocks
     - reorder bank clock stopped after the lane's last window
     - 3 cycles
     - 5 cycles
   * - Clocks
     - reorder bank clock stopped before the lane's next window, not counting
       refused ``fft_smp_`` beats
     - 4 cycles
     - 6 cycles
   * - Clocks
     - correlator clock stopped while locked, from this sample of a superframe
       (lock superframe in brackets)
     - 582 (1,149)
     - 700 (1,244)
   * - Clocks
     - entry clock rises exactly after the cycles with ``cfg_lane_en`` high
     - exact
     - exact

The design figures of the request take and of the two clocks are the largest
seen over the twelve runs of each bench on the RTL (the notes ``bounds seen``,
``bank clocks`` and ``gated clocks`` that each run prints at its end). The
lane stop's figure is read from the RTL, because the host's reads cannot
resolve it.

Testbench checks
----------------

The top testbench checks every ``LANE_STATE`` read and every request header
taken after a response. The ``registers`` run now also queues requests behind
``CTRL`` writes that start and stop timing with the AFE quiet, so that each
write's status packet follows its response on ``pkt_out``.

The gated clocks are inside the design, and sign-off's design check fails a
bench that reaches inside it: with the watches bound in, it failed
``bench/inside`` on the three ``bind`` lines of the lane bench. The watches
therefore stand in ``tb/clock_watch/``, and ``make clock-watch`` builds each
bench with them as the bench check builds it and runs all its twelve runs with
``+clock_watch``, under which the bench requires its watches. The sign-off
benches are built without them and note that the gated clocks go unchecked.

* Top: a watch bound into each of the eight bank macros reports the rises of
  both clock pins, which must fall on rising edges of clk_core and may not
  come while the lane has no window in flight.
* Lane: the entry clock is checked against ``cfg_lane_en`` in both directions
  and the correlator clock against the locked superframe, through watches
  bound into the two clock gate cells and the two SRAM macros.

``make clock-watch-faults`` forces each gate's enable high in a copy of the
RTL and sees the check fail (the lines are in the record of the project's
own checks on bad inputs, section Gated-clock check). ``make ci`` and
``make signoff`` run both targets.

Runs
----

The runs of this section were made with the watches bound inside the sign-off
benches, before the design check of a whole sign-off showed that it fails
such a bench. Their mutant figures therefore count the gated-clock checks,
which the sign-off benches no longer carry; the section Whole sign-off below
gives the figures of the benches as they now stand.

Both benches were built as the sign-off bench check builds them and every run
passed on the RTL. Then the sign-off checks ran, one at a time on four
threads::

   signoff run signoff/str_top.toml --only bench,mutants -j 4 --out build/h-bench-top
   signoff run signoff/str_lane.toml --only bench,mutants -j 4 --out build/h-bench-lane

Top (``h-bench-top``, 24 minutes)::

   PASS  bench        16 of 16 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 1410 s
           note: survivor 94 (control): rtl/delay_line.sv:111: '~clear' stuck at 0 in 'word_valid & ~clear', in the logic of u_lane1.u_delay_line.drop
           note: survivor 107 (control): rtl/lag_correlator.sv:164: u_lane1.u_correlator.result_load stuck at 1 as the condition of 'result[l] <= final_value[l];', in the logic of u_lane1.u_correlator.result

Lane (``h-bench-lane``, 13 minutes)::

   PASS  bench        16 of 16 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 804 s
           note: survivor 3 (all): rtl/lag_correlator.sv:77: u_correlator.tag_active is never reset
           note: survivor 18 (all): rtl/sync_bits.sv:16: u_fifo.u_rd_alive_sync.stage[0] stuck at 1
           note: survivor 25 (all): rtl/window_search.sv:47: bit 2 of the value after 'end else if (corr_done) begin' inverted, in the logic of u_search.threshold_held (Yosys's $mux, pin Y, bit 2 of 8)
           note: survivor 97 (control): rtl/delay_line.sv:382: u_delay_line.window_sent is never reset
           note: survivor 99 (control): rtl/cdc_fifo.sv:179: 'rd_gray == drain_target' stuck at 1 in 'draining & (rd_gray == drain_target)', in the logic of u_fifo.draining
           note: survivor 108 (control): rtl/cdc_fifo.sv:106: 'wr_valid & wr_alive' stuck at 1 in 'wr_valid & wr_alive & ~wr_clear', in the logic of u_fifo.wr_lost

The lane's mutant 10 (the correlator gate's enable stuck at 1), a survivor of
the whole sign-off, is now caught by the ``regs`` run::

   [3] MISS: correlator clock ran in a cycle after cfg_lane_en was low

Mutants 2 and 92, which failed their runs before, now end as hung: with the
design broken the run goes on to the bench's watchdog and took longer than the
mutant check allows. Both count as caught.

.. list-table::
   :header-rows: 1

   * - mutants caught, all / control
     - signoff-top-4, signoff-lane-4
     - h-bench-top, h-bench-lane
   * - top
     - 26 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - lane
     - 26 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The four former survivors and the first line of the run that caught each:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - failing line
   * - 15, ``u_reorder3.gate_enable`` stuck at 1
     - ``registers``
     - ``lane 3: reorder bank clock ran in cycle 6, 6 cycles after the lane's last beat with no window in flight``
   * - 17, ``u_reorder3.u_bank0.clk`` inverted at ``A_CLK``
     - ``reset_random``, seed 10
     - ``lane 3: reorder bank clock rose at 52.500 ns, not at a rising edge of clk_core``
   * - 20, ``tone_sent[2]`` inverted
     - ``registers``
     - ``lane 2: LANE_STATE 00000055 read 9 cycles after the lane's last beat and its disable, bound 4``
   * - 23, ``send_end`` stuck at 1
     - ``registers``
     - ``request header 20000100 taken 4 cycles after the response ahead of it left pkt_out, bound 3``

The two control survivors also survived the whole sign-off, and the new
checks do not reach them. Mutant 94 changes the delay line's write buffer
only for a word that arrives at a full buffer in the cycle of a clear.
Mutant 107 reloads the correlator's result registers in every cycle. Neither
was looked into further here.

The entry gate has no mutant in the draw, and mutant 10 fails the
correlator check only through ``cfg_lane_en``. Both lane checks were
therefore also made to fail on a copy of the lane RTL in the scratch folder
whose gate enables a plusarg forces high (entry gate with ``+break_entry``,
correlator gate with ``+break_corr``), built as the bench check builds it::

   lock, +break_entry:   [3] MISS: entry clock ran in a cycle after cfg_lane_en was low
   resets, +break_entry: [19829] MISS: entry clock ran in a cycle after cfg_lane_en was low
   lock, +break_corr:    [3731] MISS: correlator clock ran while locked at sample 1292 of a superframe of 2176, stopped from 1244 to 2160
   resets, +break_corr:  [4310] MISS: correlator clock ran while locked at sample 748 of a superframe of 1088, stopped from 700 to 1072

The same build without a plusarg passes ``lock``.

Netlists and what was not run
-----------------------------

The sign-off gatesim check was not run with the new benches. In its place,
the lane bench was built on the synthesized lane netlist of the recorded
whole sign-off as gatesim builds it, and runs ``lock``, ``resets`` and
``regs`` passed from a random start state::

   [44214] gated clocks: 2 entry and 0 correlator watches, 88388 and 0 rises; ...
   [44214] no correlator clock watch: the gate cells are flattened here, so the correlator gate goes unchecked
   BENCH PASS

The top bench was built in the same way on the final top netlist of the
recorded whole sign-off (the lanes from their RTL), and runs ``lane_disable``,
``registers`` and ``fft_stalls`` passed from a random start state, each with
its 8 bank watches::

   [411652.5 ns] bank clocks: 313820 rises from 8 watches, latest 3 cycles after a lane's last beat (bound 5), earliest 4 before a window (bound 6)
   BENCH PASS

The other runs, the other netlist of each level and the all-ones start were
not run.

The correlator clock while timing is stopped is not checked, and neither is
the bank clock's stop during reset. The ``LANE_STATE`` check sees a stop only
at the rate of the host's reads, and the first read that showed a stop came
9 to 11 cycles after the last event, so a stop late by fewer than about 10
cycles can go unseen in one disable. The top bench disables lane 2 four
times in ``lane_disable`` and once in ``registers``.

Whole sign-off
--------------

The whole sign-off of both levels with ``--record`` (run ``record-1``: the
lane at commit e210911 and the top at 7eef2bd, which differ only in a script
that sign-off does not read) drew the same mutants as before. Its mutant check
passed at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - caught, all / control
     - survivors
   * - top
     - 28 of 30 / 18 of 20
     - 15 (``u_reorder3.gate_enable`` stuck at 1 at the gate cell), 17
       (``u_reorder3.u_bank0.clk`` inverted at ``A_CLK``); control 94, 107
   * - lane
     - 26 of 30 / 17 of 20
     - 3 (``u_correlator.tag_active`` never reset), 10 (``u_corr_gate.enable``
       stuck at 1 at the gate cell), 18, 25; control 97, 99, 108

``tone_sent[2]`` inverted and ``send_end`` stuck at 1, the two survivors that
the new bounds answer, are caught by the sign-off benches. Top mutants 15 and
17 and lane mutant 10 change only a gated clock, which the sign-off benches
may not watch; they stay survivors of the sign-off check. The same three
changes, planted in copies of the RTL by ``make clock-watch-faults``
(``reorder_gate_on``, ``bank_clock_inverted``, which inverts the write clock
of every bank, and ``corr_gate_one``), each fail ``make clock-watch``. The
other survivors are as listed above and were not looked into further.

Tests for the other survivors
-----------------------------

After the release run, each remaining survivor was worked through against the
interface specification, and the benches got one new test each, within
existing runs (commit after 176380e; the design and the draw unchanged):

* lane, ``fifo_reset``: the lane is held disabled and in core reset for 120
  cycles with the AFE running, started as the top starts it, and ``CTRL.run``
  is written as soon as ``cfg_alive`` rises; 60 cycles later ``EVENTS.loss``
  must be 0 and ``CTRL.run`` still 1 (specification sections Resets and Loss
  of timing);
* top, the three ``reset_random`` runs: ``fft_smp_ready`` is held low at beat
  64 of a lane 1 window until two or three windows wait behind it, then
  released, so that the queued windows go out back to back and their reads
  starve the write buffer. Either the lane loses timing, and then ``CTRL.run``
  must read 0, ``STATUS`` idle, and an idle status packet must come, or it
  keeps timing and its next two windows must arrive whole and right (Loss of
  timing, Requests that meet). The loss branch's three checks were seen to
  fail on a scratch RTL copy in which loss cleared neither run nor state.

``signoff run ... --only bench,mutants -j 6`` on each bench (runs
``mutants-2-lane`` and ``mutants-2-top``):

.. list-table::
   :header-rows: 1

   * - level
     - caught, all / control
     - newly caught, run and first failing line
   * - lane
     - 27 of 30 / 17 of 20
     - 18 (``u_fifo.u_rd_alive_sync.stage[0]`` stuck at 1), ``fifo_reset``:
       ``MISS: EVENTS is 0x00000001 after a run set at once on a lane enabled
       after 120 cycles off``
   * - top
     - 28 of 30 / 19 of 20
     - 94 (``'~clear'`` stuck at 0 in the delay line's ``drop``),
       ``reset_random`` seed 9: ``lane 1: window at sample 6026 beat 36 is
       f57f7fff9f85, expected 0e905aff9f85``

Both benches passed all sixteen bench items in those runs, and ``make
clock-watch`` passed on them. The survivors that remain, and why no port
shows them:

* lane 3, ``tag_active`` never reset: stale tags shift only with accepted
  samples and stay ahead of the next correlation's first tag; they touch only
  accumulators that the first tag clears, so no result, ``corr_done`` or busy
  flag changes.
* lane 25, bit 2 of the held threshold inverted: the mux output toggles that
  bit on every correlator clock edge while held, and the product stage reads
  it 27 edges after ``corr_done``, an odd count, during which the correlator
  clock cannot stop, so the true threshold is always read. Held constant
  instead, in a scratch copy, the same bit fails the ``search`` run.
* lane 97, ``window_sent`` never reset: it is loaded with 0 on the reset
  synchronizer's edges, before the core reset is released; only
  ``test_mode`` high could show it, and the specification holds that input
  at 0 in functional mode.
* lane 99, the FIFO drain ending after one word: at most one word waits at a
  ``CTRL.run`` write unless a second write lands within the 4-cycle start
  wait, and then one more word (4 samples) stays; the specification does not
  fix sample 0 that finely (the bench accepts an origin from 12 samples
  before to 48 after the write), so a check would invent a rule.
* lane 108, a full FIFO counted as lost without a write: the specification
  says the FIFO cannot fill at 125 MS/s, and reset or disable clears the
  write side, so no legal stimulus reaches it.
* top 107, the correlator's results reloaded every cycle: the search reads
  lag l at most l+3 cycles after the last lag's final sample, and the next
  correlation reaches lag l at least 10+l cycles later; results differ only
  when a start of timing or the symbol after a lock cuts a correlation
  short, and the framer discards those results.
* lane 10, top 15 and 17: gated clocks only, caught by ``make clock-watch``
  as above.

These reasons come from reading the RTL and the specification, not from a
proof. The sign-off gate-level simulation was run on the new benches as
``--only gatesim`` at both levels (section below).

Gate-level runs of the new benches
----------------------------------

``signoff run signoff/LEVEL.toml --only gatesim -j 7`` on the layouts of
``release-1.0`` (runs ``s4-gatesim-str_lane`` and ``s4-gatesim-str_top``):
``PASS  gatesim      24 of 24 items passed`` at both levels, every run on
the synthesized and the final netlist from random and all-ones starts.

Release 1.3: survivors read from the RTL
----------------------------------------

Release 1.2's sign-off runs left five lane mutants and one top mutant alive
whose reasons came from reading the RTL: lane 3, 25, 97, 99 and 108 and top
107. Each was worked through again against the lane testbench of functional
ECO 1, which also checks ``PEAK`` around a ``CTRL.run`` write to the cycle
(interface specification, Requests that meet). Neither testbench patch was
changed, so that check stands as it was.

Each change was planted by hand in its own copy of the patched RTL in the
scratch folder ``build/h-mut/`` (``m3``, ``m25``, ``m97``, ``m99``, ``m107``,
``m108``). Top mutant 107 changes the lane's RTL, which the top places
unchanged, so it was planted in the lane. Where a proof was tried, the
reference was written from the patched RTL and the copy was synthesized with
the same library, both for a small unit around the changed module, and the
equivalence check ran from a reset with the unit's clock ticking and the
reset free afterwards.

The equivalence check takes invariants as hints, which it checks rather than
believes, and pairs registers of the same name. For lane 3 the hint states
that a tag bit of the copy differs only above every tag of the reference
since its last reset, and that an accumulator differs only while no tag of a
correlation has yet reached its lag. The register names had to differ in the
copy, because a named pair is required to stay equal.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - tried
     - result
   * - lane 3
     - ``u_correlator.tag_active`` never reset
     - unit of the correlator alone (run ``h-mut/eq_m3corr``), without and
       with the invariant hint, 900 s each
     - no answer (exit 2) both times. Without the hint no relation was
       found. With it, 6,907 of 7,454 step goals were proved, and an
       accumulator failed in a state that the relation allows but no run
       reaches, because the accumulators were still paired by name. A third
       run with them renamed was started and stopped unfinished.
   * - lane 97
     - ``u_delay_line.window_sent`` never reset
     - unit of the reset synchronizer and the delay line, ``test_mode`` held
       at 0, with the hint that the two registers agree whenever the
       synchronized reset is released (run ``h-mut/eq_m97dl``)
     - not equal (exit 1), at the register's clear. The unit's own
       ``window_sent`` output shows the stale value while the delay line is
       in reset, which the lane hides from every port, so the unit was
       chosen too small. No lane-level job was run.
   * - lane 25
     - bit 2 of the held threshold inverted after ``corr_done``
     - reading only
     - not tried. The copy reads the true bit after an odd count of 27
       correlator clock edges, but the search alone would differ with two
       ``corr_done`` pulses 10 cycles apart, so a proof needs the correlator
       and the search together.
   * - top 107
     - correlator results reloaded every cycle
     - reading only
     - not tried. The copy differs only in results that the framer does not
       take, so a proof needs the framer too.
   * - lane 99
     - the FIFO drain after a ``CTRL.run`` write ends after one word
     - reading against the specification
     - cannot be tested. Two words can wait at a clear only when a second
       write's ``cfg_req`` comes 5 cycles after the first, and the word left
       behind was written into the FIFO at most one cycle before that
       ``cfg_req``. The original design drops or keeps such a word depending
       on where the crossing samples the pointer, and the specification
       (Sample and symbol numbers, Acquisition) fixes sample 0 no closer.
   * - lane 108
     - a full FIFO counts as lost without a write
     - reading against the specification
     - cannot be tested. The specification (Sample path) says that the FIFO
       cannot fill at 125 MS/s, and the lane pops a word in 4 clk_core
       cycles against 4.27 for the AFE to deliver one. The equivalence check
       lets the clocks tick in any order, so it can fill the FIFO and cannot
       prove this change.

None of the six was killed or proved, and all stay survivors. A run that ends
with no answer proves nothing, and the runs are listed only to show what was
tried.

The lane's sign-off checks on the unchanged benches drew the same mutants
and left the same survivors (run ``h-mut/lane-0``, ``signoff run
signoff/str_lane_eco1.toml --only bench,coverage,mutants -j 3``)::

   PASS  bench        16 of 16 items passed, 812 s
   PASS  coverage     3 of 3 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1188 s

with 27 of 30 mutants caught over all modules and 17 of 20 in control logic.
Mutants 14 and 15 were set aside by rule and redrawn. The top's checks were
not run again, because its patch did not change. The hint files and units are
in the scratch folder only, since no proof passed.
