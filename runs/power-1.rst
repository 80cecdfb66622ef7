Run power-1: where release 1.0's power goes, and the enable gates of release 1.1
=================================================================================

This record measures the power of release 1.0 by unit and by kind, names the
cause of each large share, and follows the work that brought it down for
release 1.1: which way the registers that hold were gated and why, what was
tried and failed, and the figures before and after. The release run of 1.1
has its own record (``runs/release-1.1.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
   * - ``power-0``
     - the layouts of release 1.0, rebuilt by ``make views`` from commit
       faf58b3 with ``build/`` empty (23 December, 21:02 to 21:12), then
       ``signoff run signoff/str_lane.toml --only power`` and the same for the
       top, each with its own ``--out`` (``base-power-lane``,
       ``base-power-top``). The lane came out at 54.033 mW, equal to the
       release run's figure; the top's run, without a lane run beside it,
       counts the lanes at nothing and gives the top's own cells and SRAMs,
       27.68 mW, which with four lanes at 54.03 mW makes the release's
       243.81 mW.
   * - synthesis trials
     - the lane and the top synthesized with clock gating on, in folders
       outside ``build/``, 21:35 to 22:20 (below, Tried and failed)
   * - ``p1``
     - the first layouts with enable gates: the lane on commit 5a03cd1, its
       power alone (32.98 mW, ``p1-lane``) and then its whole sign-off with
       ``--record`` (FAIL on clocks, 28 checks passed), and the top's slack on
       the first top (``p1-top-slack``)
   * - ``p2``
     - the layouts after the fixes of commit 675dc1c, on release 1.0's
       outline: lane clocks (``p2-lane-clocks``), top slack, electrical and
       clocks (``p2-top``), then the whole sign-off of both levels with
       ``--record``: lane SIGNOFF PASS (29 checks, 32.99 mW), top SIGNOFF
       PASS (30 checks, 153.46 mW). The project checks then failed on the
       utilization at the start (item 6 below), so these layouts were not
       released
   * - ``record-2``
     - the layouts of commit 216f3cc, whose outline follows the cells at 52%,
       signed off whole with ``--record`` at both levels, which wrote
       ``runs/signoff.csv``; its own section below

The tables in ``runs/power-1/`` are written by ``scripts/power_table.py`` from
a run's ``power/instances.tsv`` and its netlist and DEF. Kinds are those of
sign-off's power figures: registers (``sequential_power_mw``), the clock
network's buffers and gates (``clock_power_mw``), logic
(``combinational_power_mw``) and macros. A register, SRAM or regional gate
takes its unit from its name; a clock buffer, an enable gate or a logic cell
takes the unit of the registers and macros that it drives.

Activity: the lane's figure comes from the lane bench's run
``test=lock,seed=1`` (acquisition on weak sync symbols, restarts, then
windows and tones at the signed-off periods), the top's from its bench's run
``test=workload,seed=1`` (four lanes sustained at 125 MS/s), with each lane
counted at its own run's figure. The workloads are the same before and after.

Release 1.0, by kind and unit
-----------------------------

.. list-table:: Power by kind, mW (``power-0``)
   :header-rows: 1

   * - kind
     - str_lane
     - str_top's own
   * - registers
     - 31.10 (57.6%)
     - 13.76
   * - clock tree and gates
     - 15.00 (27.8%)
     - 8.76
   * - logic
     - 4.25 (7.9%)
     - 2.34
   * - macros
     - 3.69 (6.8%)
     - 2.82 (eight banks)
   * - all
     - 54.03
     - 27.68, and 216.13 for four lanes: 243.81

.. list-table:: The lane by unit, mW (``power-0``)
   :header-rows: 1

   * - unit
     - registers
     - clock
     - logic
     - macros
     - all
   * - delay line
     - 11.58
     - 6.32
     - 0.40
     - 1.77
     - 20.08
   * - equalizer
     - 5.43
     - 2.74
     - 1.95
     - 0
     - 10.12
   * - search
     - 4.09
     - 1.90
     - 0.04
     - 0
     - 6.03
   * - correlator
     - 3.19
     - 1.18
     - 0.99
     - 0
     - 5.35
   * - FIFO
     - 1.92
     - 1.04
     - 0.10
     - 0
     - 3.06
   * - framer
     - 1.67
     - 0.72
     - 0.23
     - 0
     - 2.63
   * - tap store
     - 0.41
     - 0.05
     - 0.03
     - 1.92
     - 2.41
   * - lane registers
     - 1.40
     - 0.55
     - 0.02
     - 0
     - 1.97
   * - the rest
     - 1.41
     - 0.48
     - 0.49
     - 0
     - 2.38

The top's own cells by unit: tone merge 6.20 mW, packet decoder 5.59, FFT
arbiter 3.89, each reorder 2.42 to 2.66 (of it 0.69 to 0.72 in its two
banks). The full tables, with the register groups of most power, are
``runs/power-1/str_lane-release-1.0.rst`` and
``runs/power-1/str_top-release-1.0.rst``.

Causes
~~~~~~

* Registers that hold, clocked on every edge. Every one of the lane's 7,767
  scan flops takes 4 to 6 uW at 133 MHz whether it loads or holds, about 4
  uW of it the clock pin's own internal power. The 1,920 registers of the
  delay line's 40-word write buffer take 8.40 mW, and each word loads once
  in 40 words, about every 170 cycles. The equalizer's queue (288 registers,
  1.38 mW), the correlator's accumulators and results (1,008, 2.66 mW), the
  search's history and window sums (1,392, 3.08 mW) and the FIFO's words
  (384, 1.62 mW) hold on most edges too. The registers behind the correlator
  gate take about 2.2 uW each against 4 to 6 elsewhere, because that gate
  already stops their clock between searches.
* The clock tree: its leaf buffers toggle every edge for the registers that
  hold (15.0 mW in the lane); the share of each unit follows its registers.
* The top's own registers hold on most edges for the same reason: the tone
  merge's pair and port words, the packet decoder's status and answer words,
  the FFT arbiter's tone and sample words and each reorder's FIFO words.
* Logic (4.25 mW in the lane) is mostly the equalizer's multipliers and the
  correlator's adders, which switch when tones or samples flow; macros are
  the SRAMs' own power at their access rate.

Choice: synthesis's clock gating, not more gates in the RTL
-----------------------------------------------------------

The registers that hold are, in the RTL, registers with an enable. Synthesis
can turn each enable into a clock gate of the library, or the RTL could place
more gates through the clock-gate wrapper. Synthesis was chosen:

* the frozen RTL stays unchanged, and with it the benches, the mutant draw,
  coverage and every proof against the RTL;
* it gates every enable of the design, not only the groups that a hand edit
  would name: 5,651 of the lane's 7,782 registers and 1,541 of the top's
  2,629;
* its gates are the regional gates' cell, ``sg13g2_slgcp_1``, whose test
  enable the layout's scan step joins to ``scan_en``;
* the synthesized netlist is proved equal to the RTL by the project's
  equivalence check (``make equiv-lane-synth``, ``make equiv-top``, and
  ``make equiv-lane`` on the placed lane with scan) and by sign-off's equiv
  and rtl checks.

A gate in the RTL would have needed the same cell, placement and timing work,
plus an RTL change with its own tests and mutants.

Tried and failed
----------------

1. ``set_clock_gating -cells sg13g2_slgcp_1`` in the synthesis script with
   the constraints as they were: no gate at either level. Synthesis reported
   0 gates, and left 156 of the lane's bits in small sets and 53 with a late
   or untimed enable; the other 7,500 registers were not candidates at all.
   The same with ``-shut_in_reset``, without ``set_keep_registers``, without
   the SRAM wrappers' ``dont_touch``, under ``-power 1``, at a 15 ns clock
   and with the register policy ``free``.
2. Small designs gated at once: a 48-bit register with an asynchronous
   reset behind a regional gate and behind a reset synchronizer with the
   ``test_mode`` bypass, the delay line alone (406 gates for 2,391 bits),
   and 7,200 bits in one array. The whole lane with plain constraints, every
   input given an input delay, gave 975 gates for 5,661 bits. So the cause
   lay in the constraints.
3. Bisection on the top, about one minute a trial: the reset ports' budgets
   (``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and
   ``rst_smp_n``) alone stopped all gating; with them taken out for
   synthesis, ``test_mode`` and ``scan_en`` without an input delay still
   did, and an input delay on both (they stay held by case analysis) let it
   gate. The trials did not part ``test_mode`` from ``scan_en``;
   ``test_mode`` selects the reset in the synchronizers' bypass, and
   synthesis keeps its logic under case analysis. The resets reach the
   asynchronous clear of every register, and synthesis gates no enable of a
   register whose clear it takes as untimed.
4. The fix: the constraints give synthesis the reset ports and
   ``test_mode``/``scan_en`` as timed inputs (an input delay on an ideal
   clock, in a branch that only synthesis reads), and keep the budgets as
   exceptions for layout and sign-off. Synthesis also names the reset ports
   as resets. The lane then has 973 gates over 5,651 registers, the top 280
   over 1,541.
5. The first lane layout (``p1``) reached 32.98 mW. Its outline, derived
   from the cells at 52%, shrank with them (lane 962.40 x 1,924.02 um, top
   3,949.92 x 2,472.12 um). A gate alone drove its up to eight clock pins
   with 360 ps of slew at the typical corner, against the limit of 150 ps
   (591 pins over; sign-off's clocks check failed).
6. The outline of release 1.0 was then frozen as a setting (commit
   675dc1c). Both levels signed off on it, but the partitions then started
   below the required 52%: the lane at 48.02% and the top region at 51.39%,
   and the project's utilization check and the top-region review failed. The
   setting was taken out again: the outline follows the cells at 52%, within
   the die-area goals, and release 1.1 is smaller than release 1.0.
7. Trees below every enable gate (its output net listed to the tree builder)
   mended the slew but left the gated branches unbalanced: lane skew 0.830 ns
   at the tree, against 0.19. Stopped at the tree stage.
8. One ``sg13g2_buf_4`` placed beside each enable gate before the trees are
   built: the tree builder then counts the gate's and the buffer's delay when
   it balances the gate's clock pin, skew 0.125 ns at the lane's tree stage,
   and the clocks check passes at both levels.
9. The first top (``p1-top-slack``) missed func setup at the slow corner by
   2 ps, from ``u_pkt_decoder.cfg_wdata[27]`` to ``u_lane0``: a broadcast
   net with slews near 1.2 ns, which the layout's repair had at +0.51 ns. The
   layout extracts at nominal capacitance, sign-off at 1.12 of it at the slow
   corner, and such slews magnify the gap. The top's ECO now repairs with the
   wire capacitance near the target raised by 12% (the router's fill share).
   A first try with a rough extraction (``-roughly``) stopped the repair
   (RCX-0612, no extraction judged the nets).

Result
------

.. list-table:: Power by kind, mW, release 1.0 (``power-0``) and release 1.1 (``record-2``)
   :header-rows: 1

   * - kind
     - lane 1.0
     - lane 1.1
     - top's own 1.0
     - top's own 1.1
   * - registers
     - 31.10
     - 14.63
     - 13.76
     - 8.83
   * - clock network: tree buffers
     - 14.99
     - 9.09
     - 8.75
     - 6.44
   * - clock network: gates
     - 0.01 (the two regional gates)
     - 1.86
     - 0.01 (the four reorder gates)
     - 0.94
   * - logic
     - 4.25
     - 3.70
     - 2.34
     - 2.14
   * - macros (SRAMs)
     - 3.69
     - 3.69
     - 2.82
     - 2.82
   * - all
     - 54.03
     - 32.96 (-39.0%)
     - 27.68
     - 21.16 (-23.6%)

The top's figure is its own cells and SRAMs and the four lanes at their own
run's figure: 243.81 mW in release 1.0, 153.00 mW in release 1.1
(21.16 mW of its own and 4 x 32.96 mW; -37.2%). Sign-off's ``clock_power_mw`` is the gates and tree buffers
together.

.. list-table:: The lane by unit, mW, release 1.0 and 1.1
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
     - registers 1.0 / 1.1
   * - delay line
     - 20.08
     - 7.43
     - 11.58 / 2.20
   * - equalizer
     - 10.12
     - 7.96
     - 5.43 / 3.84
   * - search
     - 6.03
     - 3.16
     - 4.09 / 1.56
   * - correlator
     - 5.35
     - 4.41
     - 3.19 / 2.32
   * - FIFO
     - 3.06
     - 2.94
     - 1.92 / 1.88
   * - framer
     - 2.63
     - 1.76
     - 1.67 / 0.95
   * - tap store
     - 2.41
     - 2.47
     - 0.41 / 0.40
   * - lane registers
     - 1.97
     - 0.65
     - 1.40 / 0.25
   * - the rest
     - 2.38
     - 2.18
     - 1.41 / 1.23

The tables of release 1.1, with the register groups of most power, are
``runs/power-1/str_lane-release-1.1.rst`` and
``runs/power-1/str_top-release-1.1.rst``. The ``p2`` layouts on release 1.0's
outline gave 32.99 mW for the lane and 153.46 mW for the top.

What is left, and why it stays
------------------------------

* The equalizer is now the lane's largest unit (7.96 mW). Most of its
  registers are a free-running pipeline: the tone and its predecessor in
  three stages, the products and their sums load on every edge, because the
  RTL gives them no enable. Synthesis can gate only an enable that the RTL
  has, so these stay clocked; gating them would take an RTL change, which
  the targets did not need, and the frozen RTL stays as it is.
* The equalizer's multiplier inputs hold while no tone is in flight, read
  from the RTL: the operands are the stage-2 tone and its predecessor, which
  follow the stage-0 registers that load only on an accepted tone, or the
  twiddles while a rotation word passes; the taps come from the tap store's
  read register, which loads on a tap read. So the multipliers switch only
  while tones or rotations flow, and isolating their inputs would save
  little. This is read from the RTL, not measured by a separate run.
* The FIFO's words (clk_smp) were not gated: synthesis reported none of the
  lane's clk_smp enables as gated, and clk_smp has no regional gate. They
  take 1.88 mW.
* The clock tree behind the enable gates is one ``sg13g2_buf_4`` each; the
  trees above the gates still toggle every edge (9.09 mW in the lane).

Run record-2
------------

The layouts of commit 216f3cc were built by ``make views`` (24 December,
00:13 to 00:17 for the top; the lane's views at 00:16), then signed off whole
with ``--record``: the lane with ``signoff run signoff/str_lane.toml --record
-j 8`` from 00:17 to 00:44, beside a CI run on a clean clone, and the top
with ``-j 14`` from 00:44 to 01:07, after the lane's run had ended. Both wrote
their figures to ``runs/signoff.csv``.

* Lane: SIGNOFF PASS, 29 checks (lock, design, size, structure, equiv,
  crossings, placement, lvs, grid, bench, routing, power, coverage, antenna,
  parasitics, electrical, corners, slack, rtl, ir, gatesim, macros,
  exceptions, constrained, clocks, sdc, mutants, drc, goals). Power 32.96 mW,
  setup +0.626 ns, hold +0.059 ns, die 1,851,677 um2, IR drop 0.043%.
* Top: SIGNOFF PASS, 30 checks. Power 153.00 mW with each lane at 32.96 mW,
  setup +0.558 ns, hold +0.080 ns with the lanes by their views, die
  9,764,676 um2, IR drop 0.122%.

Mutants are those of release 1.0's benches after the new tests
(``mutants-2``): lane 27 of 30 and 17 of 20, top 28 of 30 and 19 of 20; the
RTL and the benches did not change, and neither did the survivors.
