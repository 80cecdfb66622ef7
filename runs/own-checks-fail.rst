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
