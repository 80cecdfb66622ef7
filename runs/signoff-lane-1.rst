Lane sign-off, first whole run
==============================

The whole sign-off of ``str_lane`` was run on the routed lane of
``route-1-routed-lane.rst`` (final DEF and GDS of the LAGS 24 synthesis,
48,067 cells), every check in both modes at the three corners. It took 27
minutes and failed::

   SIGNOFF FAIL str_lane (not signed off): 18 passed; failed: coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; open: bench; not applicable: frozen, rebuilt, levels, faults

Layout, timing and the decks pass: placement, grid, antenna, routing (no
router violation), LVS, DRC without the density rules, macros, corners,
slack, clocks, electrical, sdc, constrained and exceptions::

   PASS  slack        42 of 42 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1608 s
           note: density was not checked
   figures: bench_tone_latency_cycles=6 ... setup_slack_ns=0.97314 hold_slack_ns=0.071593

Scan enable tree names
----------------------

Nine checks fail on one fault of the layout. The scan step rebuilds the scan
enable as a tree of buffers and gives each buffer and the net that it drives
the same name, ``scan_en_tree_L_N``. DEF allows that, but Verilog does not,
so every reader of the final netlist stops at the first pair::

   ERROR rtl          0 of 1 items passed, 16 s
           error run: yosys exited with 1: .../layout/final.v:202442: ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created at .../layout/final.v:45910.7-45910.23!

The same error stops equiv, structure, crossings, the final netlist's gate
simulation, power and ir. In the extracted parasitics each of these names
stands twice in the name map, and exactly the 801 tree nets are left without
parasitics::

   FAIL  parasitics   0 of 3 items passed, 736 s
           fail slow_1p08V_125C: 801 of 54817 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_0, scan_en_tree_0_1, scan_en_tree_0_10, scan_en_tree_0_100, scan_en_tree_0_101 and 796 more

The fix is a net name of its own for each tree net in the scan step, and a
new route of the lane. The lane's RTL has also changed since this layout
(the framer's symbol boundary), so the rtl check needs a new synthesis too.

Testbench in mid-edit
---------------------

The run read the lane testbench while it was being changed. The gate
simulation of the synthesized netlist and the mutants found a testbench that
did not build (``tb/str_lane_tb.sv:886:9: syntax error, unexpected matches``),
and three bench runs failed that the pending list of the testbench then
named, which also stopped coverage. The testbench was committed whole shortly
after, so these four checks were run again on the committed sources (commit
ace420b) with the same layout. Bench, coverage and the gate simulation of the
synthesized netlist then pass, and the mutants fall short on the draw over
all modules::

   PASS  bench        16 of 16 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 363 s
   FAIL  mutants      1 of 2 items passed, 712 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 4 (all): rtl/lag_correlator.sv:77: u_correlator.tag_active is never reset
           note: survivor 10 (all): rtl/clock_gate.sv:10: u_corr_gate.enable stuck at 1 at pin GATE of u_corr_gate.u_cell

The control draw passes with 16 of 20 (80%, at least 70%). The seven
survivors of the draw over all modules are in the correlator, the framer,
the correlator's clock gate, the FIFO's read-alive synchronizer and the
window search. They need tests that see them.

Not recorded
------------

``runs/signoff.csv`` has no row for the lane yet, so the record check fails.
It is written by the first whole run that gets past the netlist checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, both modes, three corners
     - 0.973 ns (func, slow)
   * - hold slack
     - 0.072 ns (func, fast)
   * - clk_core insertion and skew at the lane's registers, slow
     - 1.815 and 0.140 ns
   * - port skew
     - 0.075 ns
   * - clock slew
     - 53 ps
   * - router and DRC markers
     - 0 and 0, density not checked
   * - placed cells and utilization
     - 54,550 cells, 55.0%
   * - tone latency
     - 6 cycles (goal at most 8)
   * - mutants caught, all and control
     - 23 of 30 and 16 of 20
   * - checks that could not run
     - rtl, equiv, structure, crossings, gatesim (final), power, ir
