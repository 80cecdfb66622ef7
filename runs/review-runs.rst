Design review runs DR-10 to DR-12
=================================

These runs check three cases of the design review on the routed layouts of
``rebuild-2`` (``rebuild-1-netlist-names.rst``). You run them with
``make reviews``, or one at a time with ``make review-fft-ready``,
``make review-tap-store`` and ``make review-top-region``. Each script prints
its figures and a PASS or FAIL line, and exits 1 on a miss. The logs and the
path reports land in ``build/pnr/reviews/``.

Timing is read with the committed functional constraints, clocks propagated
and 5% OCV, on the parasitics of the hand-off views (one nominal extraction,
capacitance at 1.11 of nominal for the slow corner and 0.89 for the fast one).
The lanes are timed by their Liberty views.

DR-10, timing from fft_smp_ready
--------------------------------

The script follows the port's net through every gate of the routed top to
the pins that end its cone, and also lists every end that timing reaches from
the port. Both lists must be the same. Every end must be the data pin of a
register of the FFT output register, its skid register or one of their valid
flags, and all 48 output bits and ``fft_smp_valid`` must be among them.
Setup and hold from the port must both be met, at the slow and at the fast
corner, each in a session of its own::

   review fft_smp_ready: the cone passes 185 gates and ends at 56 pins
   review fft_smp_ready: slow setup +0.420 ns at u_fft_arbiter.fft_smp_data[1]$_DFFE_PP_/D, hold +0.348 ns at u_fft_arbiter.fft_smp_valid$_DFFE_PP0P_/D
   review fft_smp_ready: fast setup +1.570 ns at u_fft_arbiter.fft_smp_data[1]$_DFFE_PP_/D, hold +0.111 ns at u_fft_arbiter.fft_smp_valid$_DFFE_PP0P_/D
   review fft_smp_ready: registers reached: fft_smp_data 48, fft_smp_valid 1, skid_valid 1, valid_copy 6

The worst setup path enters through a hold delay cell at the port, which
takes 0.424 ns of the 2.6 ns that the block keeps::

   4.900    8.898 v input external delay
   0.424    9.327 v input5668/X (sg13g2_dlygate4sd2_1)
   0.096    9.423 ^ _14268_/Y (sg13g2_inv_8)
   ...
   0.080   10.037 v _14291_/Y (sg13g2_inv_1)
   0.420   slack (MET)

The routed top before ``rebuild-2`` came from a netlist synthesized before
the RTL freeze, whose skid register loaded under ``fft_smp_ready``. On it the
same script found the port in the input logic of all 48 skid data registers,
with the worst setup path ending there:

.. list-table::
   :header-rows: 1

   * - routed top
     - registers reached
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - before ``rebuild-2`` (skid loads under the port)
     - 98 (48 output, 48 skid data, two valid flags)
     - +0.336 ns
     - +0.518 ns
     - +1.548 ns
     - +0.160 ns
   * - ``rebuild-2`` (skid loads whenever empty, six valid copies)
     - 56 (48 output, ``fft_smp_valid``, ``skid_valid``, six valid copies)
     - +0.420 ns
     - +0.348 ns
     - +1.570 ns
     - +0.111 ns

The plan expected about 0.75 ns of setup slack on these paths. The built
figure is 0.42 ns. Most of the difference is the hold delay cell at the port
(0.424 ns), where the earlier top had an ``sg13g2_buf_8`` of 0.115 ns.

DR-11, tap store placement and outputs
--------------------------------------

On the routed lane the script finds the one ``RM_IHPSG13_1P_256x64`` macro,
checks that it stands R270 (DEF orientation E) and that every signal pin
lies west of its centre, and then reads the capacitance and slew of each
connected output against its limits at the slow corner::

   review tap store: u_tap_store.u_sram.u_sram (RM_IHPSG13_1P_256x64_c2_bm_bist) at 872.64 to 991.42 um in x, orientation R270
   review tap store: 346 signal pins, the farthest 0.13 um in from the west edge, centre at 59.39 um
   review tap store: 64 outputs, worst load 0.0330 pF at A_DOUT[14] against 0.0640 pF
   review tap store: worst slew 0.1444 ns on the net of A_DOUT[14] against 1.0000 ns
   review tap store: worst setup through the read data +0.784 ns at u_tap_store.read_data[0]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - orientation
     - R270 (E)
     - R270 (E)
   * - signal pins west of the centre
     - 346 of 346
     - all
   * - worst output load
     - 0.0330 pF (``A_DOUT[14]``)
     - 0.064 pF
   * - worst output slew
     - 0.144 ns
     - 1.0 ns (the library's default)
   * - setup through the read data
     - +0.784 ns
     - 0

DR-12, top region area and utilization
--------------------------------------

The region is bounded as in the floorplan: above the lanes and their
channel, and one channel inside the die's other edges. The script counts the
top's cells and banks, without fill and the lanes, on the floorplan database
(the start) and on the routed one. The start must lie within 0.5 points of
the plan's 52%. The routed region must hold its cells at no more than the
placement density of 60% (``place(density)``), the density to which
placement spreads them::

   review top region: start, die 4078.56 x 2551.50 um, region 4038.56 x 474.08 um from y 2057.42, 1.915 mm2
   review top region: start, utilization 52.28% with every top cell, 52.26% with those in the region; 1.925 mm2 needed at 52%
   review top region: routed, banks 770133 um2, 17133 cells of 295221 um2 in the region and 1478 of 13831 um2 in the channels
   review top region: routed, utilization 56.37% with every top cell, 55.64% with those in the region; 2.075 mm2 needed at 52%

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area
     - banks
     - utilization of 1.915 mm2
   * - start
     - 9,821
     - 230,878 um2
     - 770,133 um2
     - 52.28%
   * - routed
     - 18,611
     - 309,052 um2
     - 770,133 um2
     - 56.37%

The region is 1.915 mm2 against the 1.95 mm2 of the plan's first estimate,
because it was sized from the first synthesis. The cells that the layout adds
after the start (clock trees, port, repair and hold buffers, diodes) take
4.37 points. Of the 1,478 cells outside the region, 693 are the diodes at the
lanes' pins and 49 the trunk and H buffers. The rest are repair, hold and
port cells and 17 registers in the channels along the region's edges.

Bad inputs
----------

Each script was seen to fail once:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``fft_smp_ready`` also wired to ``u_pkt_decoder.answer_data[0]/D``
     - ``FAIL, slow: fft_smp_ready reaches 1 pins beyond the load enables``, with hold at -0.148 ns on that register
   * - tap store turned to R90
     - ``FAIL, u_tap_store.u_sram.u_sram stands R90, expected R270 (DEF E)``, the farthest pin 118.65 um from the west edge
   * - lane parasitics with capacitance at 3.33 of nominal
     - ``FAIL, 7 outputs over their limits``, worst 0.0944 pF, and setup through the read data at -0.380 ns
   * - top floorplan with the die 60 um lower
     - ``FAIL, start at 59.86%, not within 0.5 points of 52%``

Not checked
-----------

The parasitics are those of the hand-off views, not sign-off's own
extraction. DR-10 was timed in the functional mode only, since the scan
enable is held at 0 there. DR-11 was read at the slow corner only, where
loads and slews are largest. Neither run timed the top flat with the lanes'
netlists.
