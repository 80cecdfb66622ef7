Top placement timing
====================

In ``place-2-first-synthesis.rst`` the top missed setup by 0.887 ns from
``pkt_in_*`` into ``u_pkt_decoder``. Three causes showed up in turn, each in
the worst path of the run before.

Packet decoder spread along the channel
---------------------------------------

The plan puts ``pkt_decoder`` and ``tone_merge`` at the east end of the logic
channel, near the packet and demapper ports, and the first run left them
free. The top floorplan now puts them into an inclusive region at the east
end. Synthesis keeps only register names, so the logic that feeds their
registers joins them by connectivity. With the registers alone (1,137 cells)
the path stayed at -0.778 ns. With their input cones, sized for 70% density
(800 um wide), it met at +0.051 ns.

Shared logic pulled across the die
----------------------------------

Once the outline grew to 4,234 um the top missed again by 1.055 ns::

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_reorder0.read_half$_DFFE_PP0P_
        1    0.096    0.619    0.756    0.756 ^ u_lane0/tone_ready (str_lane)
                                    -1.055   slack (VIOLATED)

Synthesis shares the AND of ``tone_valid`` and ``tone_ready`` between the
reorder and the merge. It had joined the merge's cone, so the path ran from
lane 0 to the east end and back to reorder 0. Logic that feeds two units now
stays out of every region. Regions for the four reorders as well were tried
and dropped: the east region takes part of column 3, and reorder 3's bank
reads then missed by 0.355 ns.

Wires that repair left weak, and scan ports on the far edge
-----------------------------------------------------------

The remaining misses were long wires driven by single-strength cells, and
``scan_out[25]`` fed from lane 3 across the die to the west edge. Each stage
now sizes and buffers for setup after detailed placement, and each lane's
scan ports sit on the north edge above its column, next to the lane's own
scan pins.

.. list-table::
   :header-rows: 1

   * - step
     - top setup WNS
     - TNS
   * - no region (``place-2``)
     - -0.887 ns
     - -48.104 ns
   * - east region, registers only
     - -0.778 ns
     - -38.339 ns
   * - east region with input cones
     - +0.051 ns
     - 0.000 ns
   * - same, on the 4,234 um die
     - -1.055 ns
     - -8.054 ns
   * - shared logic left free, reorder regions
     - -1.257 ns
     - -12.043 ns
   * - setup repair after placement
     - -0.295 ns
     - -0.561 ns
   * - scan ports above the lanes
     - +0.519 ns
     - 0.000 ns
   * - lane repaired too, new lane view
     - -0.355 ns
     - -0.725 ns
   * - reorder regions dropped
     - +0.466 ns
     - 0.000 ns

The worst top path is now a bank read of reorder 3 (SRAM clock-to-output
5.6 ns with OCV) at +0.47 ns. The lane places at +0.926 ns. Both are with
ideal clocks and placement wires. Hold misses by 0.5 ns at both levels, into
the SRAMs' data pins, before any hold repair.

Not run: clock tree, routing, static drop, and timing at the fast corner.
