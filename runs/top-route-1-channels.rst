Top routing: the east units and the lanes' pin wires
=====================================================

These runs took the top through its clock tree, routing and GDS. Until the
lane was routed, the top ran on a lane abstract and timing view written
from the lane's clock stage, with placement estimates. The last two runs
use the routed lane's abstract and views.

East units without their registers
----------------------------------

The first global route stopped at the east end of the logic channel::

   [WARNING GRT-1285] 3015 nets must cross the edge of the area from (3348.0, 2304.0) to (4039.2, 2498.4) um,
   but at these settings the router counts 1270 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The packet decoder and tone merge are held in a region with the logic that
feeds their registers. The floorplan swapped every register for its scan
flop after the region was made, and the swap makes a new instance, which
belongs to no group. 407 of the tone merge's 533 registers had been placed
west of the region, and their cones were pulled after them. The swap now
comes before the regions are made.

East units over column 3
------------------------

The route still stopped, with 2,175 nets across 1,314 tracks. The region lay
in the logic channel of lane 3's column, so reorder 3's logic had no room
beside its own banks, and 261 of reorder 3's own nets crossed the region's
edge. Each lane's bank pair now stands at the west side of its column, and
the east units take the strip east of the last pair over the full height of
the top region, plus as much of the channel as their area needs at 50%.

Late lane outputs
-----------------

The first routed top missed setup by 1.52 ns, from lane 0's ``eq_flags``
across the die to the tone merge::

   2    0.091    1.652    5.585    7.733 v u_lane0/eq_flags[0] (str_lane)
   1    0.079    0.416    0.704    8.437 v rebuffer4296/X (sg13g2_buf_1)
   ...
                                    -1.522   slack (VIOLATED)

Repair on global routes had left a chain of single-strength inverters on the
3.5 mm net. The route stage now repairs once more on extracted wires, routing
each round again, and gives long late nets spare tracks in the repair on
global routes. The next run, with the clock taps of the clock stage's own
record, closed at +0.006 ns.

Lanes' pins under the lower banks
---------------------------------

On the routed lane's abstract the global route stopped again::

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 218% near (1699.2, 2059.2) um.
   [WARNING GRT-1285] 377 nets must cross the edge of the area from (3225.6, 28.8) to (3744.0, 2059.2) um,
   but at these settings the router counts 209 tracks across it, so the route can't finish.

The lanes' interface pins lie along 700 um of each lane's north edge, under
the lower bank of their column, and their wires had only the 20 um channel
above the lanes to leave sideways. The lower bank row now stands 40 um above
the region's bottom (``floorplan(pin_escape)``).

.. list-table::
   :header-rows: 1

   * - run
     - lane views
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
   * - scan swap after the regions
     - placed lane
     - global route failed
     - 0.051 ns at the tree
     - 0
     - 0.052 ns
   * - swap before the regions
     - lane clock stage
     - global route failed
     - -0.519 ns at the tree
     - -4.652 ns
     - 0.054 ns
   * - banks at the column's west side, east strip
     - lane clock stage
     - routed
     - -1.522 ns
     - -14.087 ns
     - 0.028 ns
   * - column taps, repair on extracted wires
     - lane clock stage
     - routed
     - 0.006 ns
     - 0
     - 0.053 ns
   * - same, routed lane abstract
     - routed lane
     - global route failed
     - -0.679 ns at the tree
     - -30.900 ns
     - 0.061 ns
   * - lower banks 40 um up, trunk length bound
     - routed lane
     - routed, GDS
     - 0.051 ns
     - 0
     - 0.051 ns

The last run's global route kept 7,668 tracks over the adjusted capacity
(at most 15 on one horizontal and 9 on one vertical edge), and the detailed
route ended with no violation. check_antennas found none. The top holds
18,211 cells (297,121 um2), among them 1,448 diodes at the lanes' pins, 396
clock buffers and 85 delay cells, with 81,498 fillers. The GDS holds the top
and four copies of the routed lane.

Timing above is the route stage's own, at the slow and fast corners with
extracted wires and 5% derates. Not run: sign-off, KLayout's DRC and LVS on
the merged GDS, static drop, and timing in the shift mode. The reset path
from ``rst_core_n`` to the east units' registers, timed in the shift mode as
a 7.5 ns bound across the die, was not judged here.
