Top clock trees, routing and GDS
================================

The top's layout goes on from the placed database in four steps: the clock
stage (``flow/str_top/clock.tcl``) builds every clock network below the
planned trunk, the route stage (``flow/str_top/route.tcl``) routes and
extracts the top, the ECO stage (``flow/str_top/eco.tcl``) repairs hold
against flat timing, and the GDS merge (``flow/str_top/gds.py``) joins the top
with the four lane layouts and the kit's cells and SRAMs. You run them with
``make top-clock``, ``make top-route``, ``make top-eco`` and ``make top-gds``. Each stage runs
on four cores of its own (``TOP_CPUS``, cores 11 to 14 by default).

clk_core
--------

The trunk comes from the floorplan, which places its buffers and writes the
plan (``doc/clock_plan.rst``). The clock stage first holds the standing
trunk to that plan: every buffer must have its planned cell and site, and
every lane pin and reorder gate must hang on the last buffer of its leaf.
The stage stops on any difference. The trunk buffers are then kept from
repairs.

Below the trunk the stage builds these trees:

.. list-table::
   :header-rows: 1

   * - root
     - registers
     - fed from
   * - ``top_0`` to ``top_3``
     - the top's own registers in each lane column (a column that holds none gets no tree)
     - the top's branch, split along the logic channel
   * - ``top_east_units``
     - the packet decoder and tone merge in the east strip
     - the top's branch
   * - ``reorder0`` to ``reorder3``
     - the banks and registers behind each reorder gate
     - the gate's output

Every tree is built plain, with buffers of 8 and 16 and at most 8 loads a
buffer. No tree may wait for another or spend skew on data paths, because the
branches are balanced against the lanes afterwards. The placement regions are
dropped before the trees are built. The tree builder treats a region's edge
as a wall for its own buffers, and in the east strip that pushed leaf
buffers to the die's edge and gave one tree 360 ps of skew.

Each root is then delayed by a chain of ``sg13g2_buf_2`` until the mean
arrival at its registers is within half a cell of the lanes' registers. The
lanes' arrival is the mean arrival at their ``clk_core`` pins plus the middle
of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the lane's slow
view, read at the slew that reaches the pin. Balancing uses the slow corner
without OCV, as the plan does. The chain is built one legalized cell at a
time, because the first cell only takes the wire off its driver and gains
almost nothing.

Once balanced, every cell of the clock networks is kept from repairs. The
stage sets ``clock_tree_built``, reads the constraints again so that the
port budgets count from the built tree, and repairs setup and then hold with
0.05 ns of margin at both corners. ``scan_en`` and ``test_mode`` are left
free in these repairs, so that the shift paths are repaired too.

clk_smp
-------

clk_smp has no register at the top. The clock stage takes the four lane pins
off the port and builds an H of ``sg13g2_buf_8`` in the channel under the
lanes: up from the port into the channel, along it to the middle of the four
pins, and in balanced branches to each lane pair and each pin.

Routing
-------

The top routes signals from Metal1 to TopMetal1. TopMetal2 carries only the
supply grid. Before global routing the stage does the following:

* It holds the trunk and H nets to Metal4 to TopMetal1.
* It gives them twice the spacing on Metal3 to Metal5. Their width stays,
  and so does that of every tree net, because the kit's extraction rules
  know one width a layer and leave wider wires without parasitics.
* It bounds their length at 1.2 times the way from driver to loads, so that
  the routers take them first and do not detour them.
* It puts an ``sg13g2_antennanp`` beside each lane input pin and beside each
  top gate that a lane output drives.

The diodes cover long top wires into the lanes, whose pins the checks can
judge only by what the lane's abstract states.

The stage then routes globally, repairs on the global routes and routes
again, repairs antennas, routes in detail, and repairs once more on
extracted wires with a new route for each round. It fills the rows with
``sg13g2_fill_*`` (no decap cells), checks antennas and saves
``final.odb``, ``final.def`` and ``final.v`` before extraction.
``final.spef`` holds the extracted parasitics.

The lower bank row stands 40 um above the top region's bottom
(``floorplan(pin_escape)``). The lanes' interface pins lie under it, and
their wires leave sideways in the band below it. With the row flush on the
region, global routing overflowed there.

Hold ECO
--------

The top alone is timed with the lanes as Liberty models. Their registers are
hidden, so the port budgets count from the mean clock arrival of the top's own
registers, and the reference register shares much of the tree with the
register that launches each output. Flat, the reference is a lane register,
and the FFT sample outputs, launched by the arbiter's registers 0.2 ns before
the port, missed their 0.0 ns hold budget by up to 0.035 ns at the fast
corner while the top alone read +0.089 ns.

The ECO stage works on the routed database (``5_route.odb``) and writes
``final.odb``. It first times the top flat at the fast corner, each step in
a session with that corner alone: the top is extracted with the platform's
rules, and each lane is read with the netlist and fast parasitics of the
lane's sign-off extraction (``make`` runs ``signoff run signoff/str_lane.toml
--only parasitics`` into ``build/signoff/eco-str_lane``). The lane's own
views scale the nominal wires, and flat timing on them passed these ports by
0.05 ns. For each top output that misses ``eco(hold_margin)`` flat, the stage
lowers the port's minimum output delay by the difference between the top's
own reading and the flat one, and then repairs hold on the extracted wires
with the router's incremental routing. It times the result flat again and
prints how many ports still miss.

.. list-table::
   :header-rows: 1

   * - reading, fast corner
     - before the ECO
     - after the ECO
   * - flat hold, worst output port
     - -0.034 ns (47 ports under 0, 49 under 0.05 ns)
     - +0.053 ns
   * - hold buffers inserted
     - 
     - 47, routed with no violation
   * - top setup at the slow corner
     - +0.448 ns
     - +0.444 ns

These figures come from the stage's log (``build/pnr/str_top/logs/eco.log``).

GDS
---

``make top-gds`` reads ``final.def`` with KLayout, takes every cell, SRAM
and the lane from its GDS (``build/pnr/str_lane/final.gds``) and writes
``build/pnr/str_top/final.gds``. The merge fails if any placed cell has no
layout, if the lane does not appear exactly four times with its routing, or
if the top cell has no pins.

Clock report
------------

``make clock-report`` times both levels flat: the top's routed netlist with
its extracted parasitics, and the lane's netlist below each of its four
instances (``read_spef -path``). Until the lane is routed, the lane's
latest placed stage is used with wires estimated from its placement, and the
report says so in its first line. It runs once for each mode, writes
``build/pnr/str_top/clock_report/func.rpt`` and ``shift.rpt``, and fails on
any miss. The func run also writes "Built clk_core trunk against its plan"
(``doc/clock_plan_built.rst``), which sets each gate's built arrival beside
the plan, splits the difference along the trunk, branch and leaf, and lists
every trunk buffer. The page is committed, so rerun the report whenever the
layout changes. Its first paragraph gives the content key of the layout it
was made from, the first 12 digits of the SHA-256 of the netlists and
parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - check
     - measured as
     - limit
   * - built against planned arrival at each of the twelve regional gates
     - slow corner, no OCV, at the gate's clock pin
     - within 10%
   * - trunk spread
     - latest less earliest of those twelve arrivals
     - 0.25 ns
   * - clk_core insertion, each mode
     - latest arrival at any register clock pin of either level, slow corner with the late derate
     - 5.1 ns
   * - clk_core skew, each mode
     - latest less earliest of those arrivals
     - 0.6 ns
   * - clk_smp insertion and skew, each mode
     - as for clk_core
     - 4.6 ns and 0.5 ns
   * - SRAM clocked outside its level's register window
     - worst setup and hold slack into and out of the SRAM, slow corner with the derate
     - 0 ns
   * - SRAM clock pins
     - each reached by a clock
     - every one

The insertion and skew figures count only the clock pins of the
edge-triggered flip-flops, which are the scan flip-flops
(``sg13g2_sdfrbpq_1`` and ``_2``) on both levels. The 24 clock pins of the 16
SRAMs are left out and reported on their own rows, because an SRAM's
timing depends on its access time and its own setup and hold, not on the
register-to-register margin that the skew limit covers. The clock gates
(``sg13g2_slgcp_1``) are cells of the tree, whose enables are timed against
the gate's own clock pin, so they are no sinks either. Note that the SRAMs are
found by their masters. The flat link marks them as no macros, so a check
on the macro property would count them as registers.

Below each level's register row, the report gives every SRAM clock pin of
that level (a lane's two SRAMs in each lane instance, and the eight reorder
banks at the top, with both ports) with its arrival and its offset from the
mean arrival of the level's registers. The window is the earliest to the
latest register arrival of the same level. For an SRAM whose clock lies
outside it, the report lists the worst setup and hold path into and out of
the SRAM, with slack, start and end, and fails if any of them is negative.
Hold is read here at the slow corner only, so the fast corner is left to
sign-off.

Note that the plan gives each lane gate the arrival at the lane's pin, plus
the delay from the pin to the gate where the lane's clock sites report
(``build/pnr/str_lane/reports/clock_sites.rpt``) gives it as a fifth field
of the gate's line. Any buffer that the lane puts between its pin and its
gates must be counted there, or the lane gates will arrive later than
planned. The lane measures that delay behind an ``sg13g2_buf_8`` driving
cell, while the top's leaf net delivers a slower edge, so the built lane
gates arrive about 0.02 ns later than planned.
