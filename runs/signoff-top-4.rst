Top sign-off passes
===================

The top was built again from a clean checkout with the hold ECO stage
(``doc/top_layout.rst``, Hold ECO) after routing, on the lane of
``signoff-lane-4``. Its whole sign-off then ran in both modes at the three
corners (``signoff run signoff/str_top.toml --record``, 50 minutes on eight
cores), with the new lock check in the top bench's search run::

   SIGNOFF PASS str_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 2843 s
   PASS  drc          3 of 3 items passed, 2947 s
           note: black boxes, not checked inside: str_lane (passed in .../signoff/str_lane/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.36409 hold_slack_ns=0.10305 power_mw=247.33 ir_drop_pct=0.132
            mutants_percent=86.7 control_mutants_percent=90.0 lines_percent=99.3 branches_percent=99.0
            all_levels_cells=190220 drc_violations=0 router_violations=0

The power is the top's own 27.5 mW with each lane at the 55.0 mW of its own
run. The figures went to ``runs/signoff.csv``, the top's first rows there.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-2
     - signoff-top-4
   * - verdict
     - FAIL, stale pending rows, mutants open
     - PASS
   * - setup / hold slack, lanes by their views (ns)
     - +0.364 / +0.103
     - +0.364 / +0.103
   * - flat setup / hold across the hierarchy (ns)
     - +0.238 / -0.035
     - +0.238 / +0.053
   * - mutants caught, all / control
     - 24 of 30 (25 after the extended benches) / 18 of 20
     - 26 of 30 / 18 of 20

Flat timing (``make flat-timing`` on the sign-off netlists and parasitics of
this run and ``signoff-lane-4``) passed in both modes at the slow and fast
corners. The 47 hold buffers of the ECO sit on the ``fft_smp_data`` outputs,
and neither of the top's own slack figures moved.

A first whole run on the same layout, from a copy of the tree outside the
project's folder, was stopped after 40 minutes. It had compared nothing in
the lock check, since no specification limits lay beside the copy, and its
mutant check (25 of 30, the bench before the new lock check) had already
ended open.

The four mutants that survive: the reorder 3 bank gate's enable stuck at 1
and that bank's clock inverted change no port in a simulation without
delays; ``tone_sent[2]`` inverted and the packet decoder's ``send_end``
stuck at 1 only delay a lane's stop or the next request, for which the
interface specification gives no bound.
