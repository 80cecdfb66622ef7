Integration notes
=================

These notes tell you how to place ``str_top`` in a chip and what it expects
from its neighbours. The ports and registers are in the interface
specification, and the budgets behind the numbers are in the plan.

Hand-off views
--------------

Release 2.3 has the layouts of release 2.2, a new layout of both levels
that repairs the lane's window stream and realignment, adds 239 cells to
the lane, and keeps release 2.0's ports, pins and registers; ``ID`` still
reads 0x5354_0102. Of the views, only the top's Liberty views differ from
release 2.2's, at the reset pins (below). The
outline follows from the same rules as release 2.0's: the lane is
917.76 x 1,791.72 um and the top 3,771.36 x 2,358.72 um. Take its views
from ``build/spares/pnr/str_lane`` and ``build/spares/pnr/str_top``:
``make spares-views`` builds them from the checkout, first routing both
levels under ``build/pnr`` and then adding the spare cells. The top holds
four lanes of the same release. Each view lands under ``build/``, which is
never committed. ``make signoff`` builds the same views and then signs both
levels off. The views of an earlier release come from a checkout of that
release's commit (see the README).

Both levels carry spare cells in the place of fill, so that a later change
can be made in metal and vias alone: 64 logic clusters and 4 clocked
register clusters in each lane, 28 and 2 at the top. The spare cells are
in the netlist, the DEF, the GDS and the LEF of each level, named
``spare_`` followed by the cluster and the cell's role. Their flops are
clocked, reset and on the scan chains of their units (see Test). Every
spare has its inputs tied and its outputs open. Keep the spares in the
netlist that your chip's tools read, and do not let a netlist optimization
remove them as unloaded logic.

.. list-table::
   :header-rows: 1

   * - view
     - str_lane
     - str_top
     - corners and modes
   * - GDS
     - ``build/spares/pnr/str_lane/final.gds``
     - ``build/spares/pnr/str_top/final.gds``, the four lanes merged
     - layout
   * - DEF
     - ``build/spares/pnr/str_lane/final.def``
     - ``build/spares/pnr/str_top/final.def``
     - layout
   * - LEF abstract
     - ``build/spares/pnr/str_lane/str_lane.lef``
     - ``build/spares/pnr/str_top/str_top.lef``
     - layout
   * - Liberty timing model
     - ``build/spares/pnr/str_lane/str_lane_{slow,typ,fast}.lib``
     - ``build/spares/pnr/str_top/str_top_{slow,typ,fast}.lib``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C); func mode
   * - netlist
     - ``build/spares/pnr/str_lane/final.v``
     - ``build/spares/pnr/str_top/final.v``
     - with scan and every buffer of the layout
   * - SPEF
     - ``build/spares/pnr/str_lane/str_lane_{slow,typ,fast}.spef``
     - ``build/spares/pnr/str_top/str_top_{slow,typ,fast}.spef``
     - one a corner
   * - SDC with the built tree's budgets
     - ``build/spares/pnr/str_lane/final_{func,shift}.sdc``
     - ``build/spares/pnr/str_top/final_{func,shift}.sdc``
     - func and shift mode

The make targets of release 2.0 are ``lane-views`` and ``top-views`` for
the routed levels under ``build/pnr``, and ``spares-lane-views`` and
``spares-views`` for the final views with spares. The constraints as
written are ``constraints/str_lane.{func,shift}.sdc`` and
``constraints/str_top.{func,shift}.sdc``. The final SDC of a mode is the
constraints as the timer reads them on the routed layout, with each port
budget tied to the register clock pin whose arrival lies nearest the mean. The
top's final SDC of each mode also holds ``constraints/str_top_flat.sdc``,
which bounds the paths between clk_smp and clk_core inside each lane as the
lane's own constraints do, so that flat timing of the chip with the top's
final SDC bounds them. Those paths appear only with the lanes' netlists, so
the top's own sign-off by the lanes' views reads the mode constraints without
these lines.

Each Liberty view was written in a session that had only its own corner
loaded, because a session with several corners gives the fast view the slow
corner's clock-to-output. The views were written from constraints without
their ``set_driving_cell`` lines, so that no arc counts a driver that your
chip supplies itself. They model the functional mode, except at the reset
pins. From release 1.3 the views of both levels give ``rst_core_n`` and
``rst_smp_n`` an arc written from the level's own reset bound in both modes.
The lane's arc is its use of its 3.5 ns from the pin to every register, less
3.5 ns, so that the top's 4.0 ns share at the lane's pins adds up to the
7.5 ns that flat timing checks. The top's arc is its use of the whole 7.5 ns
from its pin to every register of both levels, less 7.5 ns, taken in each
mode with the lanes' use in that same mode and then the worst of the modes.
Give your wire to each reset pin a bound of its own with ``set_max_delay
-ignore_clock_latency`` and the top's arc then closes the path. The run
record ``views-3-top-reset-arc`` and the release's checks compare the top's
views with flat timing at these pins, within 1 ps at every point of both
tables and every corner. Release 1.2's lane views already had
these arcs, but its top views, and the views of both levels in release 1.1,
carry the arc that the model writer derives from the functional mode against
the registers' clock latency, which does not fit these bounds (run record
``views-2``). With those views, time the top's reset pins against the 7.5 ns
bound flat.

The SPEF files are extracted as sign-off extracts: OpenROAD on the level's
DEF, the kit's nominal rules, the cut resistances of the technology LEF, and
capacitance at 1.12 of nominal for the slow corner and 0.88 for the fast
one, resistance left nominal. The top's SPEF holds only the top's nets. To
time the chip flat, read the lane's SPEF once for each of ``u_lane0`` to
``u_lane3`` (``read_spef -path``). The run record ``parasitics-1`` shows the
top timed by the lane's views beside flat timing on sign-off's extraction:
they agree to 0.1 ps at the worst endpoints, except where a port budget is
involved (below).

Masks
^^^^^

Every mask of both levels is new in release 2.2 and unchanged in release
2.3, and so is the die's
outline, 11.52 um wider and 3.78 um taller than release 2.0's: a chip
floorplan made for release 2.0 must be redone with the new abstracts. The
pin sides are those of release 1.4, and the pins are placed again by query
on the new edges.

What rests on estimates
^^^^^^^^^^^^^^^^^^^^^^^

* The SRAMs' timing is the kit's Liberty of each corner, and their layout an
  abstract: DRC and LVS treat the macros as black boxes.
* Power is sign-off's estimate at the typical corner from the activity of
  one bench run on the final netlist, and the static drop rests on it. The
  lane's figure comes from the lane bench's run ``test=lock,seed=1``
  (acquisition on weak sync symbols, restarts, then windows and tones
  streamed at the signed-off periods). The top's figure counts each of the
  four lanes at that lane figure and its own logic and SRAMs at the top
  bench's run ``test=workload,seed=1``, four lanes sustained at 125 MS/s.
  Another workload gives another figure.
* The lane's Liberty views are models of one layout; flat timing with the
  lanes' netlists and SPEF is the reference (``make flat-timing``).
* Port budgets count from the mean clock arrival over the registers that a
  timing session sees. Timed with the lane's views, that is the top's
  registers only; timed flat, the lanes' registers too, and the reference
  register of a budget moves. On the layout of ``parasitics-1`` that moved
  the input budget at ``fft_smp_ready`` by 0.070 ns and the output budget at
  ``dmp_data`` by up to 0.164 ns. The top's hold ECO times the outputs flat
  and repairs to the flat reading.

What the chip must provide
^^^^^^^^^^^^^^^^^^^^^^^^^^

* Clock entry: clk_core at the middle of the west edge and clk_smp at the
  middle of the south edge, with neighbours balanced to the block's mean
  insertion (see Clocks).
* Drivers and loads at the ports: the constraints assume an ``sg13g2_buf_8``
  driving each clock pin, an ``sg13g2_buf_4`` driving every other input and
  10 fF on every output; the port budgets are those of the interface
  specification's port tables.
* Reset lengths: each reset held for at least 16 clk_smp and 16 clk_core
  cycles. The block's reset budgets count from its pins, so the chip's wire
  to them is the chip's own to time (see Resets).
* Supply: VDD and VSS from above onto the TopMetal2 stripes.
* IR drop: the block holds its own static drop to 1.5% at the top and 1.5%
  in each lane; the chip's grid takes what remains of its budget.

Clocks
------

Bring clk_core to the middle of the west edge and clk_smp to the middle of
the south edge, each driven about as strongly as the ``sg13g2_buf_8`` that
the constraints assume. The block's own trunk and trees bring clk_core to every
register within 5.1 ns of the pin, and clk_smp within 4.6 ns. The port delays
in the constraints count from the mean arrival at the block's registers, so
your neighbours must be balanced to the same insertion delay.

In shift mode both clock pins carry the 25 MHz scan clock.

Resets
------

``rst_core_n`` and ``rst_smp_n`` may each be asserted on its own, at any
time, and each is released through its own domain's synchronizers in each
level; the other domain sees it only as a synchronized level. Hold each for
at least 16 cycles of clk_smp and 16 of clk_core. ``rst_core_n`` must be
shared with the FFT, since the FFT frames windows by count.

In the functional mode the reset wires are bounded to one clk_core period
from the block's pins. In the shift mode ``test_mode`` bypasses the
synchronizers, and the tester drives the resets and holds them still while
shifting: the top's wire from its pin to each lane's pins then has 4.0 ns and
the lane's own wire 3.5 ns. Flat timing checks their sum, 7.5 ns from the
block's pin to every register; the split is held by each level's own
sign-off.

Test
----

Set ``scan_en`` and ``test_mode`` to 1 in shift mode and to 0 in functional
mode. The block has 44 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains
``10L`` (clk_smp) and ``10L+1`` to ``10L+9`` (clk_core) run through lane ``L``,
and chains 40 to 43 through the top logic. The SRAMs are held idle while
``scan_en`` is 1, and their BIST ports are tied off.

Registers
---------

Release 2.0 changes no register that your software sees. Release 1.4
added ``EVENTS.moved`` (lane register 0x06, bit 3) and raised ``ID`` to
0x5354_0102, and release 2.0 keeps both. ``EVENTS.moved`` is set at each
realignment, in the cycle in which ``EPOCH`` steps, and cleared by a write
of 1 to bit 3. A set in the same cycle as a clear wins. Read ``ID`` first,
because a block that reads 0x5354_0101 or lower always returns 0 in bit 3
of ``EVENTS``.

Two latencies that the specification leaves free changed. A tone now takes
6 clk_core cycles from the lane's tone input to its equalized output, one
fewer than in release 1.4, within the specification's 8. The search now
takes each lag as it becomes final and gives its result at the same cycle
as before.

Pins and power
--------------

The AFE pins of each lane are on the south edge below the lane, the FFT pins
on the north edge, and the demapper and packet pins on the east edge. The top
routes signals up to TopMetal1. Supply pins ``VDD`` and ``VSS`` are TopMetal2
stripes; feed them from above. The static drop inside the block is held to
1.5% at the top and 1.5% in each lane, so the chip grid must add no more than
its own share on top of 3%.
