RTL freeze
==========

The RTL is frozen at the commit that made the merge hold a stopped lane busy
while one of its beats waits at the demapper port. From here on, every change
under ``rtl/`` names its reason in its commit message: a sign-off report, a
review finding or a failing test.

The last changes before the freeze, and what asked for each:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``lane_framer``
     - the boundary moves after ``SYNC.period`` missed symbols, not one later
     - lane bench, run ``test=acquire``; every top bench run
   * - ``window_search``
     - the fetched lag is picked by decoding its index
     - synthesis warned of a read past the last lag; the equivalence reference had an unknown index
   * - ``tone_equalizer``
     - the ``eq_`` outputs leave from a port register (latency 7 cycles)
     - synthesis estimate: +0.11 ns to the 3.0 ns ``eq_`` budget
   * - ``pkt_decoder``, ``str_top``
     - a per-lane reset register holds a started lane in reset for four running clock edges
     - top bench, run ``test=reset_random``: a lane gated off since power-up kept its random state
   * - ``pkt_decoder``, ``fft_arbiter``, ``tone_merge``
     - ``pkt_in`` and each lane's equalized tone registered at the port; the FFT output register enabled in groups
     - synthesis estimate: +0.09 ns on ``pkt_in_valid``, +0.23 ns on ``eq_valid``
   * - ``str_lane``
     - ``cfg_lane_en`` is bypassed in the lane's core reset in test mode
     - the top's scan shift read 81 to 388 of each lane chain's 803 flops
   * - ``tone_merge``
     - a beat waiting at ``dmp_`` keeps its lane busy
     - top bench, run ``test=lane_disable``: a lane stopped while its last beat waited at ``dmp_``
