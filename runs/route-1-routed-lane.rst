Routed lane
===========

The lane was routed from its clock-tree database (``clock-1-gated-trees.rst``)
with signals on Metal2 to Metal5, global-route adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above, antenna repair on the global routes, detailed
routing on eight pinned cores and fill cells without decaps. Timing in the
flow is at the slow and fast corners with the platform's nominal extraction
and 5% OCV. Sign-off's slack and electrical checks extract their own corners.

First route
-----------

The first route, in a scratch build, closed with no router violation after
four passes, and its timing held::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 3.56 s, cpu 18.00 s, peak 888 MB
   flow: final setup WNS 0.473 TNS 0.000 hold WNS 0.052 ns

Sign-off's electrical check on the same flow failed on 200 ports that met
logic with no buffer between::

   FAIL  electrical   18 of 19 items passed, 75 s
           fail port_buffers: 200 ports meet logic with no buffer or pad between: afe_data[0], afe_data[10], afe_data[11], afe_data[1], afe_data[2] and 195 more

Placement now buffers every port (152 input and 207 output buffers) and
buffers ``test_mode`` by hand, because ports under case analysis are left out.
``clk_core`` was then the only port left, since it met the two clock gates
directly. One ``sg13g2_buf_4`` beside the pin now drives both gates.

Crowding under the north pins
-----------------------------

Global routing ended with every gcell edge within its real capacity, but with
38 edges one track over the adjusted capacity, all between 500 and 700 um
along the north edge, where the equalizer's products meet the interface pins::

   [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 39 tracks; all have free tracks.

Routability-driven global placement spread that region. On the same netlist
and outline it left 10 such edges, with the same timing and 1,240 fewer cells.

.. list-table::
   :header-rows: 1

   * - run
     - edges over the adjusted capacity
     - router violations
     - setup WNS
     - hold WNS
     - cells
     - utilization
   * - port buffers, timing-driven placement
     - 38
     - 0
     - 0.828 ns
     - 0.066 ns
     - 55,790
     - 55.5%
   * - port buffers, timing- and routability-driven placement
     - 10
     - 0
     - 0.809 ns
     - 0.079 ns
     - 54,550
     - 55.0%

The routed lane
---------------

The last run is the hand-off. Its global routes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          147410         57772           39.19%             0 /  1 /  9
   Metal3          281087         95384           33.93%             1 /  0 /  2
   Metal4          364909        114950           31.50%             0 /  1 /  3
   Metal5          467576         81301           17.39%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (518.4, 1800.0) (547.2, 1828.8) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

Antenna repair put in one diode and 83 jumpers, and ``check_antennas`` found
nothing after detailed routing. Sign-off's slack and electrical checks pass::

   PASS  electrical   19 of 19 items passed, 86 s
   PASS  slack        42 of 42 items passed, 86 s
   figures: period_ns=7.5 setup_slack_ns=0.97314 hold_slack_ns=0.071593

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, flow, slow corner
     - 0.809 ns
   * - hold WNS, flow, both corners
     - 0.079 ns
   * - setup and hold slack, sign-off, both modes and three corners
     - 0.973 and 0.072 ns
   * - clk_core insertion and skew, pin to register
     - 1.906 and 0.136 ns
   * - clk_smp insertion and skew
     - 0.711 and 0.035 ns
   * - gate inputs after the lane's pin
     - 0.143 ns
   * - router violations
     - 0
   * - cells and utilization, without fill
     - 54,550 cells, 55.0%

The two gated trees were balanced within 0.05 ns on placement wires, and came
apart by 0.08 ns once routed (means 1.810 and 1.893 ns). Skew over all lane
registers stays at 0.136 ns against the 0.4 ns left for the lane.

Not checked here
----------------

The kit's DRC deck, without its extra rules, ran on the final GDS in 17
minutes and found 1,840 markers of two kinds and no others:

.. list-table::
   :header-rows: 1

   * - rules
     - markers
     - cause
   * - ``metal1_pin_Offgrid``
     - 1,792
     - all inside the kit's SRAM layouts (1,024 in the 256x64, 768 in the 256x48)
   * - M1.j to M5.j, M2Fil.h to M5Fil.h, AFil.g, TM1.c, TM2.c
     - 48
     - density, because the lane has no metal or active fill

The rest of sign-off (placement,
routing, antenna, grid, static drop, LVS, clocks, crossings) was not run on
this layout. The per-corner SPEF files of the views scale the nominal
extraction's capacitance by 1.11 and 0.89, so the top's flat timing on them is
an estimate until it reads sign-off's own parasitics.
