The project's own checks on bad inputs
======================================

Each of the project's own checks was run once on a planted fault and once on
the good input, so that you can see it fail where it should and pass again.
The faults were planted in copies under ``build/h-fail/``, and the layouts,
netlists and parasitics in ``build/pnr/`` and ``build/signoff/`` were only
read. The review scripts have their bad inputs in the record of the design
review runs DR-10 to DR-12.

The inputs were copied from ``build/pnr/`` at 12:24 on 23 December, when the
top's databases and views came from its build of 10:42 to 10:46 and the
lane's from its build of 12:01. Flat timing read the netlists and parasitics
of the recorded sign-off runs ``signoff-top-4`` and ``signoff-lane-4``.

Where a make target can be pointed at other files by its variables, it was
run through make. The prerequisites were held with ``-o``, because make
would otherwise have rebuilt the layout stages whose scripts had changed since
these layouts were made. Three targets write to a fixed folder and were run
another way:

* ``make flat-timing`` sets ``FLAT_OUT=build/flat_timing`` in its recipe, so
  the command that ``make -n flat-timing SIGNOFF_OUT=...`` prints was run
  with ``FLAT_OUT`` set to a folder under ``build/h-fail/``
* ``make scan-shift`` gives the script ``build/scan_shift/str_lane`` as its
  work folder, so the lane's line of the recipe (printed by
  ``make -n scan-shift``) was run with a work folder under ``build/h-fail/``
* ``scripts/reset_xcheck.sh`` always works in ``build/reset_xcheck``, and
  only its first argument (the RTL folder) can point at a copy. The bad run
  therefore overwrote that folder, and ``make reset-xcheck`` was run right
  after it, which left the good run there.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - command
     - line printed
     - result
   * - clock report
     - copy of the routed top's ``final.spef`` with the capacitance of
       ``branch_east_0_out``, the trunk net to the east branch, multiplied by
       8 (0.044 to 0.355 pF)
     - ``make clock-report REPORT_OUT=build/h-fail/clock_report/bad
       REPORT_TOP_VIEWS="... bad/final.v ... bad/final.spef"
       REPORT_LANE_VIEWS="..." REPORT_PLAN=... REPORT_COMPANION=...`` with
       ``-o`` on each input
     - ``clock report: FAIL  u_lane2/u_entry_gate within 10% of its plan
       (+15.6%)``, five more gates alike, ``clock report: FAIL  trunk spread
       0.428 ns, at most 0.25 ns`` and ``clock report: 7 misses in func mode``
     - FAIL as expected (make exit 2)
   * - clock report, enable gates (release 1.1)
     - copy of the routed top's ``final.v`` of the ``p2`` layout (commit
       675dc1c) with the clock output of the enable gate ``clockgate$_1``
       moved to a new net that nothing reads, so that its buffer and six
       registers lose their clock
     - the func-mode line of the ``make -n clock-report`` recipe, with
       ``REPORT_TOP_NETLIST`` at the copy and ``REPORT_OUTPUT`` and
       ``REPORT_COMPANION`` under ``build/h-fail/clock_report/``
     - ``clock report: FAIL  enable gate clockgate$_1 clocks no register``,
       the top's row ``top 280 1535`` (1,541 registers behind the gates on
       the good netlist) and ``clock report: 1 misses in func mode``
     - FAIL as expected (exit 1)
   * - flat timing
     - copy of the top's slow sign-off SPEF without the first 50 net sections
       (``afe0_data[0]`` to ``afe3_data[8]``)
     - the ``make -n flat-timing SIGNOFF_OUT=build/h-fail/flat_timing/bad``
       command with ``FLAT_OUT=build/h-fail/flat_timing/bad_out``
     - ``flat timing: FAIL, 50 loaded nets have no parasitics, see
       build/h-fail/flat_timing/bad_out/func_slow.rpt``, the same in shift
       mode, and ``flat timing: FAIL in func/slow shift/slow, reports in
       build/h-fail/flat_timing/bad_out``
     - FAIL as expected (exit 1), and both fast corners passed
   * - scan shift
     - copy of the routed lane's ``final.v`` with the ``SCD`` pin of
       ``cfg_alive$_DFF_PP0_`` tied to ``1'b0``, which cuts chain 9 at that
       flop
     - the lane's line of ``make -n scan-shift``, on the copy, with the work
       folder ``build/h-fail/scan_shift/bad/str_lane``
     - ``scan_shift: chain 9 FAIL, 305 registers, 853 of 1695 bits differ``
       and ``scan_shift: FAIL, str_lane, see .../sim.log``
     - FAIL as expected (exit 1)
   * - four-state reset
     - copy of ``rtl/`` in which the reset of ``fft_arbiter`` keeps
       ``queue_valid`` (``queue_valid <= queue_valid;`` in place of
       ``queue_valid <= '0;``)
     - ``bash scripts/reset_xcheck.sh build/h-fail/reset_xcheck/rtl``
     - ``reset_xcheck: 150.0 ns: fft_tone_ready[0] is x after reset`` and
       ``reset_xcheck: FAIL, 62 unknown control output samples``
     - FAIL as expected (exit 1)
   * - utilization
     - copies of the six databases, with 2,500 ``sg13g2_nand2_1`` cells
       deleted from the lane's ``1_floorplan.odb``
     - ``UTIL_RESULTS=build/h-fail/utilization/bad make utilization`` with
       ``-o`` on both final DEFs
     - ``utilization: FAIL, str_lane start: 45797 cells of 848542 um2 and
       macros of 164030 um2 in a core of 1984700 um2, 51.02%, not within 0.5
       points of 52.0%`` and ``utilization: FAIL in str_lane/start``
     - FAIL as expected (make exit 2)
   * - floorplan
     - copy of the top's ``3_place.odb`` with ``u_reorder1.u_bank1.u_sram``
       moved one lane pitch (1,014.24 um) east, onto the bank of
       ``u_reorder2``
     - ``make check-floorplan FLOW_BUILD=build/h-fail/floorplan/pnr`` with
       ``-o`` on both placed databases
     - ``check: FAIL  macros apart  u_reorder1.u_bank1.u_sram overlaps
       u_reorder2.u_bank1.u_sram``, ``check: FAIL  bank site
       u_reorder1.u_bank1.u_sram R0 in the column of u_lane1, pins toward the
       channel: yes`` and ``check_floorplan: str_top, 3 failures``
     - FAIL as expected (make exit 2), and the lane passed
   * - size by unit
     - a first version of ``scripts/unit_size.py`` whose netlist reader missed
       the 90 instance names that hold a ``$`` without escaping
     - ``UNIT_SIZE_OUT=build/h-size python3 scripts/unit_size.py``
     - ``unit size: FAIL, str_lane_24: units add up to 48325 cells, 2 macros,
       0 lanes and 7692 registers, the run counts 48417 cells and 7782
       registers``
     - FAIL as expected (exit 1), and it passes since the reader was mended

Good inputs
-----------

The same commands on unchanged copies of the same files all passed:

.. list-table::
   :header-rows: 1

   * - check
     - line printed
   * - clock report
     - ``clock report: pass  trunk spread 0.188 ns, at most 0.25 ns``,
       ``clock report: every target met in func mode`` and the same in shift
       mode (clk_core skew 0.293 ns over 31,713 registers)
   * - flat timing
     - ``flat timing: PASS, func mode at the slow corner: setup WNS 0.238 ns``
       and hold 0.148 ns, fast corner hold 0.053 ns, and ``flat timing: PASS,
       setup and hold met in both modes at the slow and fast corners``
   * - scan shift
     - ``scan_shift: PASS, 10 chains hold all 7782 registers, the longest
       808`` for the lane, and ``scan_shift: PASS, 44 chains hold all 33757
       registers, the longest 808`` for the top with its four lanes
   * - four-state reset
     - ``reset_xcheck: PASS, every valid, ready and scan_out bit is known
       after reset`` (``make reset-xcheck``)
   * - utilization
     - ``utilization: PASS, str_lane start: 48297 cells ... 51.93%`` and
       ``utilization: PASS, str_top start: 9825 cells ... 52.29%``
   * - floorplan
     - ``check_floorplan: str_lane, 0 failures`` and ``check_floorplan:
       str_top, 0 failures``, with 79 items passed

Views against flat
------------------

``scripts/views_vs_flat.sh`` (``make views-vs-flat``) came after the table
above. Its first version passed a run without its inputs: in the first
attempt of the release run (commit 7c2e428), both levels' sign-off runs had
stopped, so no sign-off netlist or parasitics existed, and it printed
``views against flat: done, largest difference 0.0000 ns at ; table in
build/views_vs_flat/table.txt``. It now fails a session that timed nothing
and an empty table. Run with ``SIGNOFF_TOP_RUN=build/signoff/nothing-here``
it printed ``views against flat: FAIL, session func_setup_flat ended without
timing, see build/views_vs_flat/func_setup_flat.log`` and make exited 2; on
the runs ``s3-top-timing`` and ``s3-lane-timing`` it passed again with
``views against flat: done, largest difference 0.0696 ns at func setup
u_fft_arbiter.fft_smp_data[15]$_DFFE_PP_/D``.

Its section for the top's reset pins (``FLAT_SECTIONS=reset-pins``, run
record ``views-3``) was run through the recipe given for it, from a make file
under ``build/h-arcs/`` that includes the Makefile, on release 1.2's top and
lane with three sets of top views:

* release 1.2's views, whose reset arcs the model writer made: each of the
  486 points differed from flat timing by 2.1 to 4.3 ns, and it printed
  ``views against flat: reset pins FAIL, slow corner, rst_core_n: 81 points,
  0 without slack, 81 beyond 0.0010 ns, largest difference -2.1457 ns at
  slews 0 and 0`` and ``views against flat: FAIL, reset pins of the top's
  views`` (make exit 2)
* a copy of the rewritten slow view with one point of the ``rst_smp_n``
  table raised by 2 ps, and no typical or fast view: ``reset pins FAIL,
  slow corner, rst_smp_n: 81 points, 0 without slack, 1 beyond 0.0010 ns,
  largest difference -0.0021 ns at slews 0 and 0.174``, ``views against
  flat: FAIL, the typ view was not timed`` with ``reset view: FAIL, no file
  .../str_top_typ.lib``, the same for the fast view (make exit 2)
* the rewritten views: ``views against flat: reset pins done, every point
  within 0.001 ns of flat timing`` (make exit 0).

What the faults showed
----------------------

The clock report caught the heavy trunk net only in func mode, where it
compares each gate with the plan. The clk_core skew over all registers grew
from 0.293 to 0.506 ns, which is still within the 0.6 ns limit, so shift mode
passed on the same bad input.

The four-state reset check missed the first fault that was tried. With the
reset of ``pkt_decoder``'s ``state`` removed, the request's ``case`` statement
sends an unknown state to its ``default`` branch, which names
``RECEIVE_HEADER``, so the state was known one cycle after reset and the check
passed. Silicon would start from an arbitrary code and could start in another
state, for example ``WAIT_LANE``, which waits for a lane's answer. A missing
reset on a register that a ``case`` statement decodes can therefore pass this
check. The fault on ``queue_valid`` above was chosen because no ``default``
branch resolves it.

The floorplan check's bank line names the lane that the bank belongs to
(``u_lane1``), not the column where it stands, so on the bad input it reads
as if the bank were still in its own column.

The top's scan shift was not run on a bad input, only the lane's. The top's
good run above read the top's netlist of 10:45 with the lane's netlist of
12:01.

Gated-clock check
-----------------

``make clock-watch`` runs both benches with the clock watches of
``tb/clock_watch/`` bound in. Its bad inputs are planted by
``make clock-watch-faults`` itself (``scripts/clock_watch_faults.sh``):
five copies of ``rtl/`` under ``build/clock_watch_faults/``, four with one clock
gate's enable forced high (the correlator gate's both while the lane is
enabled and always) and one with the bank macros' write clock inverted, and
each must make the check fail. It printed::

   clock_watch_faults: caught reorder_gate_on: ERROR 112.5 ns: lane 0: reorder bank clock ran in cycle 8, 8 cycles after the lane's last beat with no window in flight
   clock_watch_faults: caught entry_gate_on: [19829] MISS: entry clock ran in a cycle after cfg_lane_en was low
   clock_watch_faults: caught corr_gate_on: [32748] MISS: correlator clock ran while locked at sample 1292 of a superframe of 1632, stopped from 1244 to 1616
   clock_watch_faults: caught corr_gate_one: [3] MISS: correlator clock ran in a cycle after cfg_lane_en was low
   clock_watch_faults: caught bank_clock_inverted: ERROR 151612.5 ns: lane 0: reorder bank clock rose at 151605.000 ns, not at a rising edge of clk_core
   clock_watch_faults: PASS, every planted fault was caught

and ``make clock-watch`` on the unchanged RTL printed ``clock_watch: PASS, 12
of 12 runs of str_lane passed with the gated clocks watched`` and the same for
``str_top``. The fault script also fails if a substitution plants nothing.

Spare report
------------

``scripts/spare_report.tcl`` reports the spare cells of one level's routed
database of release 1.3 (``make spare-report``), and
``scripts/spare_report_faults.sh`` (``make spare-report-faults``) plants its
bad inputs itself, in copies of one level's database, with
``scripts/spare_report_faults.tcl``. It runs the report on the good database
first and then on five copies, each with one fault, and it fails unless the
good database passes and each copy makes the report exit 1 with the line of
its own fault. That line must name the cluster that the fault was planted
in, so that a database which already fails can't pass a fault on a line of
its own.

Release 1.3's databases were not finished when the report was written, so
both scripts were run on copies of release 1.2's routed databases
(``build/eco1/pnr/str_lane/final.odb`` and ``build/eco1/pnr/str_top/final.odb``)
to which a development script outside the project had added spares, named as
release 1.3 names them. The lane's copy holds nine logic clusters and one
register cluster each beside ``lane_regs`` and the framer, and the top's
copy five logic clusters and one register cluster beside ``pkt_decoder``.
The copies are in ``build/h-report/``. Parasitics and constraints were
release 1.2's (``str_lane_slow.spef``, ``str_top_slow.spef`` and
``final_func.sdc`` of each level), which lack the spare nets, and the report
counted 70 nets in the lane and 37 at the top that carry spare pins without
parasitics. The top's read path was timed with release 1.2's lane view
``build/eco1/pnr/str_lane/str_lane_slow.lib``.

On the lane, ``make spare-report-faults SPARE_FAULTS_LEVEL=str_lane
SPARE_FAULTS_FOLDER=...`` printed::

   spare_report_faults: good database passed: PASS, every spare tied or connected as planned, all seven sections written
   spare_report_faults: planted untied_input: spare_l00_nand0/A taken off its tie net
   spare_report_faults: caught untied_input (exit 1): spare_l00_nand0/A is on no net
   spare_report_faults: planted loaded_output: spare_l00_nor0/Y now drives _28742_/A
   spare_report_faults: caught loaded_output (exit 1): spare_l00_nor0/Y drives _28742_/A, planned nothing
   spare_report_faults: planted tie_fanout: spare_l00_tie0 now drives 9 pins
   spare_report_faults: caught tie_fanout (exit 1): tie cell spare_l00_tie0 drives 9 loads
   spare_report_faults: planted other_reset: spare_rframer0_rstbuf/A moved to net429, the reset of u_capture.partial\[0\]$_DFFE_PP0P_
   spare_report_faults: caught other_reset (exit 1): spare_rframer0 reset root _48986_, u_framer's registers use _33370_
   spare_report_faults: planted other_reset_leaf: spare_rframer0_rstbuf/A moved to net11976, the reset of cfg_alive$_DFF_PP0_
   spare_report_faults: caught other_reset_leaf (exit 1): spare_rframer0 reset net net11976 off the reset tree of u_framer's registers
   spare_report_faults: PASS, str_lane: the good database passed and every planted fault was caught

Each caught fault also ended the report with its verdict, for example
``spare report: FAIL, 1 miss: spare_rframer0 reset root _48986_, u_framer's
registers use _33370_``. The two reset faults differ in the net that the
reset buffer is moved to. ``other_reset`` takes a leaf of another reset root
where there is one (the lane's ``clk_smp`` reset, whose root ``_48986_`` is
the output multiplexer of ``u_smp_reset``), and ``other_reset_leaf`` a leaf
of the same root that reaches none of the unit's registers.

The top's run caught the same five faults:

.. list-table::
   :header-rows: 1

   * - fault
     - line printed
   * - untied input
     - ``spare_l00_nand0/A is on no net``
   * - loaded output
     - ``spare_l00_nor0/Y drives _05442_/A, planned nothing``
   * - tie over its fanout
     - ``tie cell spare_l00_tie0 drives 9 loads``
   * - another unit's reset
     - ``spare_rdecoder0 reset root rst_core_n, u_pkt_decoder's registers use
       _06333_`` (the reset of ``u_reset_sync`` itself, ahead of the
       synchronizer)
   * - another leaf of the same reset
     - ``spare_rdecoder0 reset net net9303 off the reset tree of
       u_pkt_decoder's registers`` (a leaf of ``u_fft_arbiter``)

and the good copy passed. Every top unit takes its reset from the one
synchronizer, so only the check of the net against the unit's own reset tree
tells a decoder cluster from one on the arbiter's reset there.

Run at the top without the lane's view (``SPARE_LANE_LIBERTY`` unset), the
report printed ``spare report: cannot run: SPARE_LANE_LIBERTY is not set``
and ``spare report: FAIL, section 1, 2, 3, 4, 5, 6, 7 did not finish``, and
exited 1.

The fault script was then run on the lane's database of release 1.3 as it
stood (``build/spares/pnr/str_lane/final.odb``, whose sha256 begins with
``4379477d1c21``). It caught the same five faults in the same clusters, and
failed because the unchanged database failed the report itself, with
``296 of 296 spare tie nets not named as their tie cell, first:
spare_l00_tie0 drives spare_l00_low0`` and ``spare_rregs1_rstbuf/A is on
net219, whose root is constant _56614_``. The second is a fault of the
database: ``net219`` is a buffered copy of a tie-high output that holds the
reset pins of the 82 registers of ``lane_regs`` that have no reset, so the
flops of ``spare_rregs1`` would never be reset.

The report's check that the parasitics belong to the database was seen to
fail on the same database while its slow SPEF was still that of the stage's
previous build: ``spare report: FAIL  46432 nets in the parasitics, 8 of them
not in the database, first spare_l70_low0``. After the stage wrote its views
again the same check printed ``pass  46424 nets in the parasitics, 0 of them
not in the database``. The top's database of release 1.3 did not yet exist.

The report now expects each tie cell ``spare_X_tieK`` to drive the net
``spare_X_lowK``, because a cell and a net of one name cannot both be saved,
and the stage takes the register clusters' reset from a leaf under the unit's
own reset root. On the databases that ``make spares-views`` rebuilt from a
clean build on 24 December, ``make spare-report`` passed at both levels and
``make spare-report-faults`` caught all five faults in the lane and ended
with ``spare_report_faults: PASS, str_lane: the good database passed and
every planted fault was caught``.

PEAK at a CTRL.run write
------------------------

The lane testbench of functional ECO 1 (``eco/eco1/tb_lane.patch``) checks
which search results the lane takes around a write to ``CTRL.run``. Its
``regs`` run writes 1 and then 0 to ``CTRL.run`` with ``cfg_req`` one and two
cycles before the load cycle of a sync symbol's search, and reads ``PEAK`` and
``EVENTS`` after each write. It finds the load cycle from the cycle in which
the FIFO takes the word of the symbol's last lag sample, with a delay that it
measures at every lock and requires to be the same at each. The check was run
on two copies of the patched RTL in ``build/h-bench/``, with the bench built
as sign-off's bench check builds it (``tools/sim_bench.sh``) and run with the
plusargs of ``regs``:

.. list-table::
   :header-rows: 1

   * - bad input
     - line printed
     - result
   * - ``lane_framer`` also takes a result in the cycle of ``run_start``
       (``~run_start`` taken out of ``result_used``), one cycle later than
       the specification allows
     - ``[42438] MISS: PEAK reads 191844 after a write of 1 to CTRL.run with
       cfg_req 2 cycles before the load cycle of the sync symbol at 39197,
       expected 152100 (its peak 191844, the one before 152100)``, then
       ``register 6 reads 0x00000004, expected 0x00000000`` (the weak sync
       that was taken)
     - BENCH FAIL, 3 misses
   * - ``lane_regs`` does not load ``PEAK`` in the cycle in which a ``CTRL``
       write is decided (``peak_load & ~write_ctrl``), one cycle earlier than
       the specification allows
     - ``[37796] MISS: PEAK reads 151321 after a write of 1 to CTRL.run with
       cfg_req 1 cycles before the load cycle of the sync symbol at 34845,
       expected 152100 (its peak 152100, the one before 151321)``, and the
       same for the write of 0 at cycle 47080
     - BENCH FAIL, 4 misses

Release 1.2's lane testbench passed both copies (``BENCH PASS``, no miss),
because it accepted either peak within 32 samples of a stop or restart. On
the unchanged patched RTL the new testbench passed all twelve runs. All 54
locks of the eleven runs that lock loaded ``PEAK`` 45 cycles after the FIFO
took the word of their last lag sample, and the ``regs`` run printed
``PEAK reads 152100 after a write of 1 to CTRL.run with cfg_req 1 cycles
before the load cycle, so the search was taken`` and ``... with cfg_req 2
cycles before the load cycle, so the search was not taken``, and the same for
the writes of 0.
