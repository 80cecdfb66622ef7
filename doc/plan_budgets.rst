Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of its
own level. The top's budgets are the specification's and are fixed. The
lane's budgets follow from where the lane stands under the top: each lane port
gets, as its input or output delay, the time that the top's register, logic
and wire on the far side of the pin take, with some margin. What is left of the
period belongs to the lane. If you move a register in the top or change the
floorplan, check the far-side time in this table again before you change a
lane budget.

The far-side times are estimated at the slow corner (1.08 V, 125 C) with the
following figures, and 5% is added to each for the late derate.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - register clock-to-output (``sg13g2_dfrbp_1``, loaded)
     - 0.45
   * - register setup
     - 0.23
   * - ``sg13g2_mux4_1``
     - 0.40
   * - ``sg13g2_mux2_1``
     - 0.25
   * - SRAM address and enable setup
     - 0.40
   * - buffered wire, per mm
     - 0.55

The wire figure is a chain of ``sg13g2_buf_8`` every 0.5 mm on the flow's mean
signal RC (2.07 ohm and 0.173 fF per um), timed with OpenSTA. The distances
come from the placed floorplan of the first synthesis (die of 4,234 x 2,650
um, lanes of 1,033 x 2,136 um). A lane's interface pins are on its north edge.
The reorder registers of a lane sit in the logic channel of its own column, at
most 0.8 mm away. The FFT registers sit in the middle of that channel, at most
2.0 mm from lane 0 or lane 3. The packet decoder and the merge sit in a region
at its east end, up to 3.6 mm from the pins of lane 0.

.. list-table::
   :header-rows: 1

   * - lane ports
     - dir
     - clock
     - far side under the top
     - far side, ns
     - budget, max / min
     - lane keeps
   * - ``afe_data``, ``afe_valid``
     - in
     - clk_smp
     - top pin, input buffer and 50 um of wire, after the top's 3.6 ns
     - 3.6 + 0.16
     - 3.8 / 0.3
     - 4.2
   * - ``win_data``, ``win_valid``, ``win_last``, ``win_overrun``, ``win_request``
     - out
     - clk_core
     - 2.0 mm, 4:1 lane multiplexer, load multiplexer, setup of the FFT output register
     - 2.08
     - 3.0 / 0.0
     - 4.5
   * - ``win_grant``, ``win_ready``
     - in
     - clk_core
     - arbiter register, 2.0 mm and a buffer to the four lanes
     - 1.79
     - 2.5 / 0.0
     - 5.0
   * - ``tone_data``, ``tone_index``, ``tone_valid``
     - in
     - clk_core
     - reorder register, 0.8 mm
     - 0.93
     - 1.5 / 0.0
     - 6.0
   * - ``tone_ready``
     - out
     - clk_core
     - 0.8 mm, read control, bank address setup
     - 1.41
     - 2.5 / 0.0
     - 5.0
   * - ``eq_data``, ``eq_index``, ``eq_flags``, ``eq_valid``
     - out
     - clk_core
     - 3.6 mm, setup of the merge's input register
     - 2.32
     - 3.0 / 0.0
     - 4.5
   * - ``eq_ready``
     - in
     - clk_core
     - merge register, 3.6 mm
     - 2.55
     - 3.0 / 0.0
     - 4.5
   * - ``cfg_`` inputs, ``cfg_lane_en`` among them
     - in
     - clk_core
     - decoder register, 3.6 mm
     - 2.55
     - 3.0 / 0.0
     - 4.5
   * - ``cfg_`` outputs
     - out
     - clk_core
     - 3.6 mm, setup of the decoder's register
     - 2.32
     - 3.0 / 0.0
     - 4.5
   * - ``scan_in``
     - in
     - chain's clock
     - top pin on the north edge above the lane's column, after the top's 2.0 ns
     - 2.0 + 0.3
     - 4.0 / 0.5
     - 3.5
   * - ``scan_out``
     - out
     - chain's clock
     - the top pin above the lane's column, before the top's 2.0 ns
     - 2.0 + 0.3
     - 4.0 / 0.0
     - 3.5

The lane's scan budgets of 4.0 ns leave 1.7 ns over the far side, so that the
top's scan pins can move without a new lane. The minimum delays are 0.0 on clk_core, which assumes that a signal from the
top can change right at the mean clock edge. The AFE minimum stays at the
top's 0.3 ns, because the top adds only delay in front of the lane.

``cfg_lane_en`` also enables the lane's entry gate, which is clocked at the
lane's clock pin about 2.5 ns ahead of the lane's registers. With the 3.0 ns
budget, the 0.225 ns uncertainty and 0.25 ns of gate setup, the enable still
has about 1.5 ns for its wire inside the lane. This check runs against the
gate's propagated clock with no exception.

The top's own budgets for the scan ports are 2.0 ns in and out, with a 0.5 ns
minimum on inputs. The tester runs the shift at 25 MHz, but the scan inputs
are also timed in functional mode, because the scan flops check the setup of
their scan data pin whatever ``scan_en`` holds.

The resets and the crossings between clk_smp and clk_core have no budget. They
are bounded to one clk_core period (7.5 ns) without clock latency, and hold is
not checked on them.
