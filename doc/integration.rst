Integration notes
=================

These notes tell you how to place ``str_top`` in a chip and what it expects
from its neighbours. The ports and registers are in the interface
specification, and the budgets behind the numbers are in the plan.

Hand-off views
--------------

``make views`` builds every view of both levels from the checkout, through
synthesis and every layout stage, and ``make top-views`` builds the top's alone
once its layout is routed. Each view lands under ``build/``, which is never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - str_lane
     - str_top
   * - GDS
     - ``build/pnr/str_lane/final.gds``
     - ``build/pnr/str_top/final.gds`` (lanes merged)
   * - DEF
     - ``build/pnr/str_lane/final.def``
     - ``build/pnr/str_top/final.def``
   * - LEF abstract
     - ``build/pnr/str_lane/str_lane.lef``
     - ``build/pnr/str_top/str_top.lef``
   * - Liberty, one per corner
     - ``build/pnr/str_lane/str_lane_{slow,typ,fast}.lib``
     - ``build/pnr/str_top/str_top_{slow,typ,fast}.lib``
   * - netlist
     - ``build/pnr/str_lane/final.v``
     - ``build/pnr/str_top/final.v``
   * - SPEF, one per corner
     - ``build/pnr/str_lane/str_lane_{slow,typ,fast}.spef``
     - ``build/pnr/str_top/str_top_{slow,typ,fast}.spef``
   * - SDC, functional mode with the built tree
     - ``build/pnr/str_lane/final.sdc``
     - ``build/pnr/str_top/final.sdc``

The constraints of both modes, as written, are ``constraints/str_lane.{func,shift}.sdc``
and ``constraints/str_top.{func,shift}.sdc``. The final SDC is the functional
one as the timer reads it on the routed layout, with each port budget tied to
the register clock pin whose arrival lies nearest the mean.

Each Liberty view was written in a session that had only its own corner
loaded, because a session with several corners gives the fast view the slow
corner's clock-to-output. The views were written from constraints without
their ``set_driving_cell`` lines, so that no arc counts a driver that your
chip supplies itself.

The SPEF files come from one extraction with the platform's nominal rules.
Their capacitance is scaled by 1.11 at the slow corner and 0.89 at the fast
one, and resistance is left nominal. The top's SPEF holds only the top's
nets. To time the chip flat, read the lane's SPEF once for each of
``u_lane0`` to ``u_lane3`` (``read_spef -path``).

Note that the scaled views are less exact than a corner's own extraction.
Timed flat on them, the ``fft_smp_data`` outputs passed hold by 0.05 ns where
the lane's sign-off parasitics failed them by 0.035 ns. The top's hold ECO
therefore times them on the lane's sign-off extraction, and the delivered
layout meets hold flat by +0.053 ns there (run ``signoff-top-4``). Leave at
least that much margin, or time the chip on your own extraction, before you
rely on the views for hold at these outputs.

Clocks
------

Bring clk_core to the middle of the west edge and clk_smp to the middle of
the south edge. Both pins must be driven by a cell no stronger than
``sg13g2_buf_4``. The block's own trunk and trees bring clk_core to every
register within 5.1 ns of the pin, and clk_smp within 4.6 ns. The port delays
in the constraints count from the mean arrival at the block's registers, so
your neighbours must be balanced to the same insertion delay.

In shift mode both clock pins carry the 25 MHz scan clock.

Resets
------

``rst_core_n`` and ``rst_smp_n`` are asserted asynchronously and released
through a synchronizer in each level. Hold each for at least 16 cycles of
clk_smp and 16 of clk_core. ``rst_core_n`` must be shared with the FFT, since
the FFT frames windows by count.

Test
----

Set ``scan_en`` and ``test_mode`` to 1 in shift mode and to 0 in functional
mode. The block has 44 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains
``10L`` (clk_smp) and ``10L+1`` to ``10L+9`` (clk_core) run through lane ``L``,
and chains 40 to 43 through the top logic. The SRAMs are held idle while
``scan_en`` is 1, and their BIST ports are tied off.

Pins and power
--------------

The AFE pins of each lane are on the south edge below the lane, the FFT pins
on the north edge, and the demapper and packet pins on the east edge. The top
routes signals up to TopMetal1. Supply pins ``VDD`` and ``VSS`` are TopMetal2
stripes; feed them from above. The static drop inside the block is held to
1.5% at the top and 1.5% in each lane, so the chip grid must add no more than
its own share on top of 3%.
