Top clock trees against the trunk plan
======================================

These runs built the top's clock networks below the planned trunk and
compared the built arrival at the twelve regional gates with the plan. Until
the lane was routed, the lane's timing view and netlist came from the lane's
clock stage with wires estimated from its placement, so the figures of those
runs are estimates. The last run uses the routed lane's views and extracted
parasitics of both levels.

Trunk 18% early against its plan
--------------------------------

The first clock stage found every gate far earlier than planned::

   u_lane0/u_entry_gate         2.429     1.979   -18.5%
   u_reorder0.u_gate            2.436     1.987   -18.4%

The floorplan wrote the plan in a session without routing layers, so the
trunk's wires were estimated with the platform's clock wire values. Placement
and every later stage set the routing layers, and the estimate then comes
from the layers' own values. The plan now sets the routing layers before it
times the trunk, and holds the trunk and H nets to Metal4 to TopMetal1. The
new plan gives 1.858 ns, and the clock stage read it back within 0.1% at
every gate.

Balancing overshoot
-------------------

The first balancing learnt a delay cell's gain from the first cell and then
added the rest in one go. The first cell takes the long wire off its driver
and gains almost nothing, so reorder 0 got 17 cells and ended at 4.448 ns
against a target of 3.327 ns. The chain is now grown one legalized cell at a
time.

One tree over the whole width
-----------------------------

With the top's own registers on one tree from the middle of the die, the
tree builder left 261 to 333 ps of skew in it, and the top's registers
spread over 0.525 ns after repair. The branch is now split into one tap a
lane column and one for the east units. The east units' tree still had
360 ps, with leaf buffers at the die's edge: the tree builder treated the
placement region's edges as walls. The regions are now dropped before the
trees are built, and every tree came out within 25 ps.

Routed trunk slower than planned
--------------------------------

After routing and extraction the trunk came out 10 to 12% late at every
gate. The horizontal runs in the channel above the lanes were slower than
the estimate, and once the lower banks stood off the region for the lanes'
pin wires, the router detoured the trunk in that band (leaf_0_0 took
1,173 um of wire for a 250 um run). The trunk and H are now routed at twice
the width and spacing on Metal3 to Metal5, with their length bound at 1.2
times the way from driver to loads::

   leaf_0_0       length 283 ndr clock_trunk
   branch_west_2  plan 1.444 routed 1.537 diff 0.093

.. list-table::
   :header-rows: 1

   * - run
     - reorder gates against plan
     - lane gates against plan
     - trunk spread
     - clk_core insertion, skew
     - clk_smp insertion, skew
   * - one top tree (lane estimated)
     - 0.0%
     - 0.0%
     - 0.010 ns
     - 3.961 ns, 0.525 ns
     - 1.655 ns, 0.016 ns
   * - column taps, regions dropped (lane estimated)
     - 0.0%
     - 0.0%
     - 0.010 ns
     - 3.718 ns, 0.189 ns
     - 1.655 ns, 0.016 ns
   * - routed top, plain trunk wires (lane estimated)
     - 10.2 to 11.2%
     - 10.7 to 11.7%
     - 0.023 ns
     - 3.955 ns, 0.213 ns
     - 1.601 ns, 0.029 ns
   * - routed top, trunk at double width (lane estimated)
     - 6.0 to 7.3%
     - 6.4 to 7.8%
     - 0.028 ns
     - 3.880 ns, 0.221 ns
     - 1.637 ns, 0.022 ns
   * - routed lane and top, length bound
     - 5.9 to 7.7%
     - 14.9 to 16.5%
     - 0.188 ns
     - 4.074 ns, 0.282 ns
     - 1.621 ns, 0.047 ns

The insertion and skew are the same in both modes. On this lane the clock
reaches both lane gates through one buffer at the lane's ``clk_core`` pin,
about 0.15 ns, which the plan does not count, so the eight lane gates missed
the 10% limit by 5 to 6.5 points. The plan adds a lane's pin-to-gate delay
where the lane's clock sites report gives it, and the lane's report gives
none.

Wider trunk wires without parasitics
------------------------------------

The partial sign-off of that top (slack, clocks, electrical, parasitics,
routing, antenna) found setup at -0.097 ns, from ``u_lane1/eq_data[15]`` to
the tone merge, and 219 loaded nets without parasitics, the trunk and the
trees' upper nets among them::

   fail slow_1p08V_125C: 219 of 18111 loaded nets have no or partial parasitics (unrouted or open?): branch_east_0, ...

The kit's extraction rules know one width a layer, and sign-off's extraction
leaves wider wires out, so its timing saw the trunk as bare pins. The trunk
now keeps its width with twice the spacing, and the trees keep the default
rule. The same partial sign-off then passed every check it ran, with setup
+0.094 ns and hold +0.121 ns in both modes at every corner, and the reorder
gates came closer to the plan:

.. list-table::
   :header-rows: 1

   * - trunk rule
     - reorder gates
     - lane gates
     - trunk spread
     - clk_core insertion, skew
     - clk_smp insertion, skew
   * - double width and spacing
     - 6.2 to 9.0%
     - 15.0 to 18.0%
     - 0.206 ns
     - 4.101 ns, 0.303 ns
     - 1.621 ns, 0.047 ns
   * - double spacing
     - 3.3 to 3.9%
     - 12.3 to 12.9%
     - 0.167 ns
     - 4.002 ns, 0.261 ns
     - 1.577 ns, 0.041 ns

Both rows use the same routed lane, before its rebuild. On the rebuilt lane
of the rebuild record (``runs/rebuild-1-netlist-names.rst``) the same top
scripts gave the lane gates 6.3 to 7.2% and passed the clock report in both
modes. Which of the lane's changes gained the lane gates was not measured.

Not checked here: hold and setup at the fast corner beyond the route stage's
own repair, and the clock slew limits, which are left to sign-off.
