First synthesis of both levels
==============================

Both levels were floorplanned, gridded and placed from the first synthesized
netlists (``build/synth/str_lane/str_lane.v`` and ``build/synth/str_top/str_top.v``)
with the functional constraints. Timing is at the slow corner with 5% OCV,
ideal clocks and wires estimated from placement.

Outline
-------

The lane has 54,090 cells and 8,768 registers, three times the plan's 18,000
cells, so its outline grew with it::

   outline: standard cells               54090 cells      844126 um2
   outline: scan growth                   8768 flops      127269 um2
   outline: SRAMs                                        164030 um2
   outline: core at 52% utilization                  2183511 um2
   outline: die 1.60:1 with 20.0 um channels gives a lane width of 1024.8 um
   outline: lane outline              1024.80 x 2150.82 um  (2204160 um2)

The top then takes four lanes, five channels and a top region at 52%::

   outline: die width                 4 lanes and 5 channels of 20.0 um, 4199.52 um
   outline: die height                2668.68 um (2666.31 um needed), aspect 1.574
   outline: top region                4159.52 x 455.18 um, 1893330 um2, 52.0% utilized

The top region needs 17.6 um more than a 1.6:1 die leaves (aspect 1.574),
because the lane sized itself for a top region estimated from the lane's own
mean cell, which is smaller than the top's. The lane floorplan now reads the
top's netlist and counts its cells with their scan twins, and solves the
width with the lane's core margins. The die then came out at 4234.08 x
2649.78 um, 1.598:1.

Scan chains
-----------

Seven clk_core chains hold 8,257 registers, 1,179 or 1,180 each, against the
plan's limit of about 1,000. The floorplan check fails on chains 1 to 7::

   check: FAIL  scan chain 1  1179 flops on clk_core, ends at scan_out[1], last u_delay_line.buffer_head[5]$_DFFE_PP0P_

The lane has eight scan ports, so the limit can only be met with fewer
registers in the lane or more chains. This stays open as a miss.

Clock trunk
-----------

The trunk of ``sg13g2_buf_4`` every 400 um, sized on the earlier die, reached
the gates at 3.497 ns on this one. With ``sg13g2_buf_8`` at the same spacing
the plan comes to 2.420 ns, with 23 buffers and a spread of 0.014 ns over the
twelve gates (``doc/clock_plan.rst``).

Top timing
----------

The top missed setup from the packet input port into the packet decoder::

   Startpoint: pkt_in_data[28] (input port clocked by clk_core)
   Endpoint: u_pkt_decoder.response_word0[2]$_DFFE_PP0P_
        1    0.152    0.978    0.831    5.829 ^ _08977_/Y (sg13g2_nor2b_2)
                                    -0.887   slack (VIOLATED)

After the 3.4 ns input delay the path has about 15 logic levels, and the
decoder's logic was spread along the 4,200 um channel between the lanes'
configuration pins, so small gates drove long wires. See
``place-3-top-timing.rst`` for the fix.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - TNS
     - hold WNS
   * - lane
     - 0.549 ns
     - 0.000 ns
     - -0.460 ns, data into the tap store before hold repair
   * - top
     - -0.887 ns
     - -48.104 ns
     - -0.457 ns

Not run: clock tree, routing, static drop, and timing at the fast corner.
