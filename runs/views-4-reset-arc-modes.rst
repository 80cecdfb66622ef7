views-4: the top's reset arcs taken mode by mode (release 2.3)
==============================================================

Release 2.2's release run (``release-2.2``, ``runs/repair-1.rst``) signed
both levels off, but one project check failed: the top's views at its reset
pins against flat timing, which allows 1 ps at every point of both tables.
This record finds the cause, repairs the top's reset arcs, and gives the
release run of release 2.3, which has release 2.2's RTL and layouts and the
repaired top views.

Miss
----

The check (``make spares-reset-pins``) times each corner's top view at every
point of its ``rst_core_n`` and ``rst_smp_n`` tables, and flat timing of the
top with every lane's netlist at the same points, in both modes. Rerun on
release 2.2's final layouts with release 2.2's flow scripts (commit
cd2f0ff), it failed at ``rst_core_n`` at every corner and passed at
``rst_smp_n``:

.. list-table::
   :header-rows: 1

   * - corner
     - view at zero slews
     - flat at zero slews
     - largest difference, 81 points
   * - slow
     - 1.1505 ns (func mode, ``u_lane3/rst_core_n``)
     - 1.1560 ns (shift mode, ``u_lane3/spare_rregs0_ff3/RESET_B``)
     - -5.5 ps
   * - typ
     - 3.5514 ns (func)
     - 3.5548 ns (shift)
     - -3.5 ps
   * - fast
     - 4.8469 ns (func)
     - 4.8489 ns (shift)
     - -2.1 ps

Cause
-----

The top's reset step times each mode on the lanes' views. The lane's view
gives ``rst_core_n`` one arc, the lane's worst use of its 3.5 ns over both
modes, which is the shift mode's (``spare_rregs0_ff3``, 0.4292 ns left at
zero slews at the slow corner). In the functional mode the lane's reset
reaches only its reset synchronizer, which leaves 2.1599 ns. The top's
functional-mode session therefore added the lane's shift-mode use to the
top's functional-mode wire, a path that no mode has.

The wire is the same in both modes: 24 buffers from the port and the gate
of the lane's enable (``_05859_``, an o21ai, and ``_05860_``) to
``u_lane3/rst_core_n``. Under the two modes' constants the gate's output
slew differs, 0.1230 ns in func and 0.1119 ns in shift, so the functional
mode arrives at 3.2271 ns against 3.2232 ns and reads the lane's arc at
0.3777 ns against 0.3791 ns. The slack at the pin was 1.1505 ns in func and
1.1559 ns in shift, and the view took the functional mode's. Flat timing
reads the functional mode at the lane's synchronizer and the shift mode at
``spare_rregs0_ff3``, 1.1560 ns.

Release 2.2's record put the difference down to flat timing, which cannot
end a path at a lane's pin. That was not the cause: flat timing times the
whole path into the lane, and the view's slack at the pin already counts
the lane's use through its arc, as run record ``views-3-top-reset-arc``
built it. In release 2.1 the functional-mode slack at the pin happened to
be the larger one, so the mix did not show.

Repair
------

``flow/lib/reset_arcs.tcl`` now keeps each mode's use. A session that times
every mode, as the lane's does, writes the lane's view as before (the worst
of the modes, unchanged byte for byte at all three corners) and also a view
of each mode under ``views/``, whose reset arcs are that mode's use alone.
The top's reset step runs three sessions a corner (``eco/spares.mk``): one
for each mode with the lanes' view of that mode, which writes the mode's
uses, and one that writes the worst of the modes into the top's view. The
top's script stops unless it is told which of the two it does, and the last
session stops if a mode's uses are missing. Both stops were seen on a copy
of the slow corner's files: with neither setting the script ended
``FAIL, set FLOW_RESET_MODE to time one mode or FLOW_RESET_MERGE to write
the view``, and with the shift mode's uses removed the merge ended ``FAIL,
no uses of the shift mode in ...``, each with exit status 1. Nothing else in
any view changes.

Runs on release 2.2's layouts
-----------------------------

Both levels' views and reset steps, then ``make spares-reset-pins``, in the
development build of release 2.2's layouts (the spare stage's final
databases, unchanged; the top's hold ECO reran on a changed key and gave a
database equal to the old one, so the spare stage did not rerun). The check
passed:

.. list-table::
   :header-rows: 1

   * - corner
     - ``rst_core_n`` view / flat at zero slews
     - largest difference, 81 points
     - ``rst_smp_n`` largest difference
   * - slow
     - 1.1559 / 1.1560 ns, both shift mode
     - -0.2 ps
     - -0.1 ps
   * - typ
     - 3.5547 / 3.5548 ns
     - -0.2 ps
     - -0.1 ps
   * - fast
     - 4.8488 / 4.8489 ns
     - -0.2 ps
     - -0.1 ps

::

   views against flat: reset pins pass, slow corner, rst_core_n: 81 points, 0 without slack, 0 beyond 0.0010 ns, largest difference -0.0002 ns at slews 0 and 0.0186
   views against flat: reset pins done, every point within 0.001 ns of flat timing

The functional mode now leaves 2.8812 ns at lane 3's pin at the slow corner
(4.6500 typ, 5.5999 fast), so every arc of ``rst_core_n`` comes from the
shift mode. The top's arcs move by 5.4, 3.3 and 1.9 ps at zero slews.

Release run
-----------

``make signoff`` on a clean clone of commit 94f9202, with ``build/`` empty
and placed beside the locked limits (run ``release-2.3``), ended in 71
minutes with::

   SIGNOFF PASS str_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_top: 31 passed; not applicable: frozen, rebuilt, faults
   final signoff scripts: PASS: final-scan-shift final-flat-timing final-views-vs-flat final-utilization final-reset-xcheck final-clock-watch final-clock-report spare-report spares-reset-pins
   SIGNOFF RUN: layouts PASS, str_lane PASS, str_top PASS, project checks PASS, 71 minutes

The reset-pin check read the same figures as the runs above::

   views against flat: reset pins pass, slow corner, rst_core_n: 81 points, 0 without slack, 0 beyond 0.0010 ns, largest difference -0.0002 ns at slews 0 and 0.0186
   views against flat: reset pins pass, slow corner, rst_smp_n: 81 points, 0 without slack, 0 beyond 0.0010 ns, largest difference -0.0001 ns at slews 0 and 0
   views against flat: reset pins done, every point within 0.001 ns of flat timing

The run rebuilt the layouts of release 2.2. Its final DEFs and netlists of
both levels, the lanes' views and the top's views equal, byte for byte,
those of the development build above, and the merged top GDS has the same
digest with the header dates blanked (``scripts/gds_digest.py``). Every
sign-off figure equals that of ``release-2.2`` and of the record run
``record-6``:

* lane: setup +0.432 ns, hold +0.076 ns, 754,048 um2 of cells, 28.98 mW,
  33,999 cells after synthesis;
* top: setup +0.600 ns, hold +0.108 ns, 136.95 mW, 7,072 cells after
  synthesis;
* flat timing: setup +0.422 ns, hold +0.055 ns, both modes, slow and fast.

The lane's mutants caught 27 of 30 and 16 of 20 in control logic, where
``release-2.2`` caught 15 of 20 before commit d9b06ba's longer backlog,
which now catches survivor 104. The top's caught 28 of 30 and 17 of 20, with
the same survivors (15, 17, 94, 96 and 107).

The other project checks passed as in ``release-2.2``: scan shift (44
chains, 27,785 registers, the longest 661), views against flat at the worst
endpoints, utilization, the four-state reset check, the clock watch, the
clock report (clk_core 3.890 ns of insertion and 0.261 ns of skew, trunk
spread 0.161 ns), the spare report, the proof of both netlists with spares
against the RTL, the review runs, every unit bench with its planted faults
(23 of 23), the level benches' planted faults (12 of 12 and 5 of 5) and the
clock watch's (11 of 11).

The comparison at the worst endpoints reports its largest difference at
``u_lane3/rst_core_n`` in the shift mode: 0.6411 ns by the views against
1.0874 ns flat. By the views that slack is the falling reset's against the
top's 4.0 ns share at the lane's pin, which has no arc in the lane's view,
and flat timing does not apply the share, as run record
``views-2-reset-arc`` found at ``u_lane0``. The comparison's inputs, the
lane's views and the layouts, are release 2.2's, and this repair does not
touch it; release 2.2's record and README named only its port rows. Those
stand as before: 139 ps of hold at ``pkt_out_data[25]`` and 26 ps of
setup at ``u_fft_arbiter.tone_data_q[23]``, from the ports' budget
reference.

CI (``bash .ci/run`` on a clean clone of 94f9202, empty HOME) passed in 35
minutes, beside the release run.

Not run
-------

As in ``release-2.2``: the DRC deck's density rules at both levels (no
metal fill is drawn), and the kit's extra rules, which sign-off leaves out
of a release of over 10,000 cells.
