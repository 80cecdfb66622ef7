Top sign-off, first whole run
=============================

The whole sign-off of ``str_top`` was run on the first routed and merged top
(``top-route-7`` in the table, routed from the synthesis of 9,368 cells that
predates the RTL freeze), with the lane's views of ``route-1-routed-lane.rst``.
It took 48 minutes and failed::

   SIGNOFF FAIL str_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, electrical, levels, record; open: mutants; not applicable: frozen, rebuilt, faults

Placement, grid, antenna, routing, LVS, DRC without density, macros, corners,
slack, clocks, sdc, constrained, exceptions, bench, coverage and goals pass.
With the lanes timed by their Liberty views, setup is +0.180 ns (func, slow,
``pkt_in_valid`` into the packet decoder) and hold +0.089 ns (fast). The top
bench holds 125 MS/s on each lane::

   PASS  slack        45 of 45 items passed, 1302 s
           note: timed by the project's Liberty views as given, not flat: str_lane
   figures: bench_sustained_msps=125 ... setup_slack_ns=0.17966 hold_slack_ns=0.088607

Names of inserted cells
-----------------------

As at the lane, cells and the nets that they drive share 223 names: 171 scan
enable tree buffers and the trunk, H, tap and leaf buffers of the clock
(``branch_east_0``, ``trunk_0``, ``leaf_0_0`` and others). Every reader of the
final netlist stops at the first pair, so rtl, equiv, structure, crossings,
the final netlist's gate simulation, power and ir cannot run, and exactly
those 223 nets lack parasitics::

   ERROR rtl          0 of 1 items passed, 5 s
           error run: yosys exited with 1: .../layout/final.v:40312: ERROR: Cannot add cell `\branch_east_0' because a signal with the same name was already created at .../layout/final.v:7198.7-7198.20!
   FAIL  parasitics   0 of 3 items passed, 1302 s
           fail slow_1p08V_125C: 223 of 18050 loaded nets have no or partial parasitics (unrouted or open?): branch_east_0, branch_east_1, branch_east_2, branch_west_0, branch_west_1 and 218 more

The layout scripts now name every inserted cell apart from its net, and
refuse to save a database with such a pair. Both levels need a new layout.

Ports without a buffer
----------------------

::

   FAIL  electrical   18 of 19 items passed, 1302 s
           fail port_buffers: 76 ports meet logic with no buffer or pad between: pkt_in_data[14], pkt_in_data[30], pkt_in_data[31], scan_in[11], scan_in[12] and 71 more

Most are the scan ports of the lane chains, which run from the top's pins
straight to the lanes' scan pins, so no cell of the top drives or receives
them. The rest lost their port buffer in repair: ``pkt_in_data[14]``, ``[30]``
and ``[31]`` reach logic directly, and ``scan_in[43]`` enters a repair
inverter.

Stale synthesis
---------------

The bench passes on the RTL, but every run fails on the synthesized netlist
from every start, because that netlist predates the per-lane reset register
of the freeze::

   fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL 529 errors in run workload, after: ERROR 352.5 ns: LANE_STATE 000000f6 after enabling 1111

The levels check fails for the same reason on the lane, whose run failed and
whose ``rtl/str_lane.sv`` has changed since. The mutants catch 23 of 30 over
all modules (76.7%, at least 85%) and 16 of 20 in control logic.

Flat timing
-----------

The project's flat timing linked this top with four copies of the lane, on
the netlists and parasitics of both sign-off runs. It misses where the top
alone passes::

   flat timing: FAIL, func mode at the slow corner: setup WNS -0.074 ns, TNS -0.357 ns, 10 endpoints below 0; hold WNS 0.117 ns, TNS 0.000 ns, 0 endpoints below 0
   flat timing: FAIL, func mode at the fast corner: setup WNS 1.476 ns, TNS 0.000 ns, 0 endpoints below 0; hold WNS -0.026 ns, TNS -0.513 ns, 41 endpoints below 0
   flat timing: PASS, shift mode at the slow corner: setup WNS 1.300 ns, TNS 0.000 ns, 0 endpoints below 0; hold WNS 0.117 ns, TNS 0.000 ns, 0 endpoints below 0

The setup misses are ``u_fft_arbiter.tone_beat[0]`` into ``u_reorder0.full[0]``
and ``pkt_in_valid`` into the packet decoder's request registers. The hold
misses are the ``fft_smp_data`` outputs against their 0.0 ns minimum. Flat,
the mean clock arrival takes in the lanes' 31,000 registers, and the input
delays start 4.148 ns after the clock edge, where the top alone starts them
from its own registers' mean.

.. list-table::
   :header-rows: 1

   * - figure
     - top alone
     - flat with four lanes
   * - setup slack, slow
     - +0.180 ns
     - -0.074 ns (10 endpoints)
   * - hold slack, fast
     - +0.089 ns
     - -0.026 ns (41 endpoints)
   * - clock latency and skew at the top's registers, slow
     - 2.677 and 0.495 ns
     - not judged here
   * - port skew
     - 0.324 ns
     - not judged here
   * - router and DRC markers
     - 0 and 0, density not checked
     - not judged here
   * - placed cells and core utilization
     - 18,211 cells, 87.8% with the lanes
     - not judged here
   * - checks that could not run
     - rtl, equiv, structure, crossings, gatesim (final), power, ir
     - none
