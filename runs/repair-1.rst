Run repair-1: window stream and realignment repairs of release 2.2
==================================================================

Release 2.2 repairs five faults of the lane's RTL and one of the top's
hand-off constraints, and lays both levels out again. Each RTL fault has a
test in the project's lane bench, and the two that were seen at the top also
one in the top bench. Every test fails on release 2.1's RTL and passes on
release 2.2's. This record gives the causes, the repairs, the failing lines,
the new layout and what stays open.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - fault
     - cause
     - repair
     - test
   * - an FFT stall that overruns one window makes the lane lose timing
     - every SRAM cycle of a burst went to reads, and a grant can follow a
       window's last beat at once, so two unaligned windows (258 reads) let
       about 60 words into the 40-word write buffer, which reached its limit
     - reads wait in any cycle in which the write buffer holds 36 words or
       more, and the cycle goes to a write. The flag is registered from the
       next count, so the buffer never holds more than 36 words. Four lanes
       streaming at 125 MS/s peak at 31 words (top bench, run ``workload``),
       so reads never wait in normal operation
     - lane ``test=stall``, top ``test=overrun``
   * - more than eight waiting windows: later windows are never sent
     - a full window queue refused each new window, so the newest (the only
       intact ones) were lost and the oldest, overwritten ones kept
     - a window that completes while the queue is full pushes the oldest one
       out into a count of owed windows (8 bits, at most 255), which are
       requested and sent first, in order, as overrun windows
     - lane ``test=late``
   * - a grant in the cycle after a stop or loss sends a window flagged
       overrun that was never overwritten
     - ``win_request`` was registered and lagged the clear that empties the
       queue by a cycle, and a grant that found no window went out as a
       placeholder marked overrun
     - ``win_request`` is the registered request gated by the framer's
       registered clear (0.995 ns of slack against its 3.0 ns output budget
       in synthesis)
     - lane ``test=fifo_reset``, top ``test=smp_reset``
   * - a rotation pending when timing stops or is lost runs afterwards, even
       after the restart
     - the realignment took no stop, loss or start from the framer, so a
       pending change survived them
     - a start of timing drops a pending change. After a stop or a loss, a
       change that no window sent whole with the new start uses is dropped
       once no granted window is still being sent. A rotation already running
       at a start completes, in less than one symbol
     - lane ``test=resets``
   * - a rotation that ends while the next change is pending is never
       reported
     - the status word was held while a change was pending or a rotation
       ran, and the second change raised the hold before the first rotation
       ended; the framer's ``P``, ``s`` and ``w`` already held the second change
     - each change carries its own ``P``, ``s`` and ``w`` into its rotation, and
       the rotation's last access loads its epoch, ``P``, ``s`` and ``w`` into
       the status word, with ``cfg_event``
     - lane ``test=epoch``
   * - the top's hand-off constraints do not bound the lanes' crossings
     - the lane's bounds between clk_smp and clk_core stood only in the
       lane's constraints, and flat timing passed because its script copied
       them
     - ``constraints/str_top_flat.sdc`` holds them, the top's final SDC of
       each mode adds it, and flat timing reads it; the top's own sign-off by
       the lanes' views reads the mode constraints without it
     - ``make flat-timing``, which fails on any endpoint between the clocks
       that the file leaves unbounded

The interface specification states the repaired behaviour: the delay line
SRAM row of Requests that meet, Loss of timing (a full write buffer is no
longer a cause, and the cycle from which ``win_request`` is low after a stop
or loss), Window overrun (the queue of eight and the owed windows),
Realignment and the start epoch, and Status word.

Failing lines on release 2.1's RTL
----------------------------------

Each new case lives in an existing run, because sign-off's design check
allows a bench twelve runs and both benches had twelve. The runs print the
same lines as before up to the new cases. On release 2.1's RTL:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - first failure
   * - lane ``stall``
     - at 27,498 ns: a loss of timing after a grant held 640 cycles
   * - lane ``late``
     - at 48,023 ns: window 53 holds the samples of window 57
   * - lane ``fifo_reset``
     - at 329,500 ns: a window flagged overrun with no overwrite, for a grant
       4 cycles after the stop's ``cfg_req``
   * - lane ``resets``
     - at 348,263 ns: ``STATUS`` and ``EPOCH`` stepped for a dropped change
   * - lane ``epoch``
     - at 154,998 ns: epoch 1 never reported
   * - top ``overrun``
     - ``lane 1 lost timing at stall 3 of fft_smp_ready: EVENTS 00000003, CTRL 00000000, STATUS 0008120b``
   * - top ``smp_reset``
     - ``lane 0: window at sample 23431, sent as CTRL.run 0 came and never overwritten, did not come out at the demapper``,
       then ``DROPPED`` one higher and ``EVENTS 0000000a``, the same for all four lanes

The lane's planted faults (``make bench-faults-lane``) gain one for each
case, each undoing one part of a repair and failing its run. The unit
benches follow the repaired rules: the timing unit bench's two cases that
required a full write buffer now check that reads wait and that the buffer
never fills, and the planted fault ``drop-during-clear`` leaves its list,
since a buffer that never fills makes it change no port. The tone-side unit
bench connects the realignment's new ports and checks rotations met by a
further change, a stop or a start.

Layout
------

The lane's synthesis grows by 239 cells to 33,999 and by 54 registers to
6,271: 9 in the delay line (the buffer flag and the owed count) and 45 in
the realignment and register file (each change's ``P``, ``s`` and ``w`` and
the rotation's). With the outline's rules of release 2.0 the lane grows to
917.76 x 1,791.72 um and the die to 3,771.36 x 2,358.72 um.

Two flow changes came from reading the first layout:

* The top's clock stage stopped, because its fourth lane column held none
  of the top's own registers; the wider east strip now takes them all. A
  column without registers now gets no tap.
* Sign-off failed the lane's hold at the fast corner by 13.6 ps at one
  endpoint, ``u_equalizer.rotated_word[45]`` to the tap store's
  ``A_DIN[45]``, which the repair on global routes had left 3 ps above zero
  in the flow's own timing. The lane's route stage now repairs on the
  extracted wires after detailed routing, as the top's does, with a hold
  margin of 0.05 ns. The stage's hold slack rose to +0.097 ns, and
  sign-off's to +0.076 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (``record-6``)
     - release 2.1
   * - lane cells after synthesis
     - 33,999
     - 33,760
   * - lane standard cells with scan, outline's basis
     - 680,492 um2 (-13.9% from 790,441), 6,271 registers
     - 674,206 um2 (-14.7%), 6,217 registers
   * - lane cell area in sign-off, with spares
     - 754,048 um2
     - 750,586 um2
   * - lane setup / hold slack
     - +0.432 / +0.076 ns
     - +0.404 / +0.077 ns
   * - top setup / hold slack
     - +0.600 / +0.108 ns
     - +0.497 / +0.085 ns
   * - power, lane / top
     - 28.98 / 136.95 mW
     - 28.61 / 135.68 mW
   * - die, lane / top
     - 1,644,369 / 8,895,582 um2
     - 1,632,292 / 8,854,198 um2
   * - utilization, lane / top region
     - 51.9% / 52.3% at the start, 55.7% / 57.0% routed
     - 51.9% / 52.1% at the start, 56.6% / 56.9% routed

The record runs (``record-6``) signed both levels off with ``--record`` on
the lane bench of release 2.1 and wrote ``runs/signoff.csv``. The lane's
run passed 29 checks and the top's 30.

Release run
-----------

``make signoff`` on a clean clone of commit f25a0c4, with ``build/`` empty
and placed beside the locked limits, ended in 74 minutes with::

   SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   final signoff scripts: FAIL: spares-reset-pins
   SIGNOFF RUN: layouts PASS, str_lane PASS, str_top PASS, project checks FAIL, 74 minutes

Every figure equals the record run's. The one project check that failed
compares the top's views at its reset pins with flat timing, within 1 ps::

   views against flat: reset pins FAIL, slow corner, rst_core_n: 81 points, 0 without slack, 81 beyond 0.0010 ns, largest difference -0.0055 ns at slews 0 and 0

The top's view reads 1.1505 ns at zero slews, from the functional mode at
lane 3's pin ``rst_core_n``. Flat timing reads 1.1560 ns, from the shift
mode at a spare register inside lane 3. Both bounds are met with more than
1.1 ns to spare. The cause, found after this run, is in run record
``views-4``: the top's functional-mode session took the lane's shift-mode
use through the lane's view, which gives the worst of both modes. Release
2.2 is not signed off; release 2.3 repairs the top's views and is signed
off (``runs/views-4-reset-arc-modes.rst``).

The other project checks passed: scan shift (44 chains, 27,785 registers,
the longest 661), flat timing (setup +0.422 ns, hold +0.055 ns, both modes,
slow and fast), views against flat, utilization, the four-state reset
check, the clock watch (12 of 12 runs of each bench), the clock report
(clk_core 3.890 ns of insertion and 0.261 ns of skew, trunk spread 0.161
ns), the spare report (68 and 30 clusters), the proof of both netlists with
spares against the RTL, the review runs, every unit bench with its planted
faults (23 of 23), the level benches' planted faults (11 of 11 and 5 of 5)
and the clock watch's (11 of 11).

Mutants
-------

Sign-off draws its mutants from the RTL's text, so release 2.2 has a new
draw. The release run on f25a0c4 caught 27 of 30 lane mutants and 15 of 20
in control logic, and 28 of 30 and 17 of 20 at the top. Lane survivor 104
(``queue_full`` stuck at 0) needs a backlog of more windows than the queue's
4-bit count holds, so commit d9b06ba holds the grant of run ``late`` a
second time, for 24 to 30 symbols. The run then fails on that mutant (``91
windows sent for 106 data symbols``), planted as the bench fault
``queue-never-full``, and CI on d9b06ba caught 16 of 20 lane control
mutants. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - mutant
     - change
     - why no bench catches it
   * - lane 0, 3, 10
     - as in release 2.1
     - undecided proofs (``runs/verify-1.rst``), and the clock watch for 10
   * - lane 95, 96, 108
     - the delay line's ``window_sent`` not reset, the FIFO's drain compare
       and its lost-word flag
     - as in release 1.4 (``runs/mutants-bounds.rst``)
   * - lane 102
     - the search's phase sent to STREAM in place of IDLE
     - release 2.1's lane mutant 105, which the correlator and search unit
       bench catches
   * - top 15, 17
     - a reorder gate's enable stuck at 1, a bank's write clock inverted
     - the clock watch alone
   * - top 94
     - ``~clear`` stuck at 0 in the write buffer's ``drop``
     - the write buffer never reaches its limit, so no input reaches it
   * - top 96
     - bit 7 of a lane's ``EPOCH`` stuck at 0
     - needs 128 realignments
   * - top 107
     - a rotation's ``P``, ``s`` and ``w`` taken in every cycle
     - shows only when a rotation ends while the next change waits, which
       the lane bench's run ``epoch`` makes and the top bench does not

Hand-off constraints
--------------------

On release 2.1's layout with the flow's extraction, flat timing with
``constraints/str_top_flat.sdc`` bounds 216 endpoints from clk_smp to
clk_core (54 a lane) and 20 back, with the same slacks as before. With an
empty file in its place it stops with ``flat timing: FAIL, func mode at the
slow corner: 216 endpoints from clk_smp to clk_core without a bound``. The
top's final SDC of each mode now holds the four lines, which the final SDC
of release 2.1 lacked.

The top's static crossing entry for the lanes' tied outputs now names the
32 tied bits (``cfg_error`` 7:2 and status word bits 7:6 of each lane) in
place of the whole buses, so that a live bit that reads as asynchronous
fails the crossings check. On release 2.1's layout the check passed with
the same 32 static crossings as before.

Open and not checked
--------------------

* The top's views against flat timing at the reset pins fail the project's
  own check by 5.5 ps (see Release run), so release 2.2 is not signed off;
  release 2.3 repairs it.
* The write buffer's limit logic (``drop``, ``buffer_full`` and the framer's
  loss on it) can no longer be reached, since reads wait from 36 words, so
  a mutant in it changes no port. It is kept.
* Top survivor 107 has no top bench case.
* A stall of more than 263 windows reaches the owed count's limit of 255,
  and each window beyond it is lost with ``EVENTS.overrun`` alone, as the
  interface specification states.
* The top bench's older cases in ``fft_stalls`` and ``reset_random`` still
  accept a loss of timing after long stalls, as the earlier rule allowed.
  On the repaired RTL ``fft_stalls`` no longer loses timing.
* The ports cannot show the cycle of a grant, so the top's stop case judges
  by outcome: at most one window after the stop, whole and not flagged.
