Lane sign-off passes
====================

The lane was built again from a clean checkout on a new machine (same tool
versions, same committed files) and its layout came out as in ``rebuild-2``:
placement +0.918 ns, routed +0.763 ns, 56,340 placed cells at 55.5%. The
whole sign-off ran on it in both modes at the three corners
(``signoff run signoff/str_lane.toml --record``, 54 minutes on eight cores)::

   SIGNOFF PASS str_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 3248 s
   figures: setup_slack_ns=0.78236 hold_slack_ns=0.064498 power_mw=54.954 ir_drop_pct=0.038
            clock_latency_ns=1.809 clock_skew_ns=0.168 drc_violations=0 router_violations=0
            lines_percent=99.7 branches_percent=99.2 mutants_percent=86.7 control_mutants_percent=85.0

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-3
     - signoff-lane-4
   * - verdict
     - FAIL on two stale pending rows
     - PASS
   * - setup / hold slack (ns)
     - +0.782 / +0.064
     - +0.782 / +0.064
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - power at the workload (mW)
     - 55.0
     - 55.0

The figures went to ``runs/signoff.csv`` unchanged. The density rules of the
DRC deck are not part of the run.

A first try of this run was stopped after 10 minutes. It had started on a
lane that was laid out before the top was synthesized, so the lane's die came
from the planned top size, and the second build overwrote its inputs. The
make files now synthesize the top before the lane's floorplan.
