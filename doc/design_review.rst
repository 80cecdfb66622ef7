Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by reading the plan alone. Each entry below was shown with a
concrete failing case. The fix is in the plan or the interface specification,
and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Squares of 12-bit lag magnitudes need 30-bit window sums. A main lag of 4,000 with 24 sidelobes of 180 wraps a 24-bit sum and the search picks a window without the main lag.
     - high
     - Square the 9 leading magnitude bits after a configured shift. A sum of 40 squares stays within 24 bits.
     - lane bench, run ``test=search``: full-scale main lag, and every lag at full scale, against the model
   * - DR-2
     - A correlator behind a FIFO that stalls for each window burst gets a 124-sample backlog per sync symbol, and the start arrives after the next window.
     - medium
     - Pop the FIFO at the sample rate and put a 40-word write buffer in front of the delay line SRAM.
     - lane bench, run ``test=late``: every sync symbol right after a window read that waited 384 cycles
   * - DR-3
     - A tap write computed for the old start lands after the rotation, or one for the new start is rotated twice.
     - medium
     - Every tap write carries the start epoch; a stale one is rejected.
     - lane bench, run ``test=epoch``: back-to-back tap writes (one outstanding at a time) from the search decision to the end of the rotation
   * - DR-4
     - Two complex 16-bit tones fill a 64-bit beat and leave no room for the lane and tone tag.
     - high
     - Equalized tones are complex 13-bit; each beat holds two tones of one lane and a 12-bit tag.
     - top bench, run ``test=workload``: every demapper beat decoded against the model; occupancy printed
   * - DR-5
     - A 32-word buffer overflows on a short FFT stall mid-window and the sample count slips silently.
     - high
     - A stalled cycle goes to a write; a 40-word buffer; an overwritten beat marks the window overrun; a full buffer is loss of timing.
     - lane bench, run ``test=stall``: ``win_ready`` low for 3 to 2,000 cycles at beats 0, 64 and 127; top bench, run ``test=overrun``, and from release 2.1 run ``test=fft_stalls`` with the lane bench's stall patterns on ``fft_smp_ready``
   * - DR-6
     - Disabling a lane or resetting mid-burst leaves the FFT a partial window, and every later window straddles two.
     - high
     - A disable takes effect at a window boundary; the FFT shares rst_core_n and frames by count.
     - top bench, runs ``test=lane_disable`` (beats 0, 40 and 127) and ``test=core_reset``
   * - DR-7
     - A reset of one domain alone leaves the FIFO's other side with a stale pointer, and stale samples go out as valid.
     - medium
     - Either reset empties both FIFO sides; the framer reports loss of timing.
     - lane bench, runs ``test=fifo_reset`` and ``test=resets``; top bench, run ``test=smp_reset``
   * - DR-8
     - An access to a disabled lane is accepted and lost, or never answered.
     - medium
     - The top answers an access to a lane in reset with error 0x04.
     - top bench, runs ``test=lane_disable``, ``test=core_reset`` and ``test=registers``
   * - DR-9
     - Enable registers clocked ahead of their gates break the 0.6 ns skew over all registers.
     - high
     - Enables are launched at the leaf latency and timed against the gates' propagated clocks.
     - flat clock report after the tree, both modes; gating checks at sign-off
   * - DR-10
     - A registered ``fft_smp_ready`` loads the next beat on the edge at which the FFT refused one, and a beat is lost.
     - medium
     - ``fft_smp_ready`` drives only the load enables of the output and skid registers.
     - top bench, run ``test=fft_drops``: random one-cycle drops with a 128-beat scoreboard; review run of the port's fan-out and timing on the routed top
   * - DR-11
     - The tap store placed R90 has its pins facing the lane boundary, and its outputs exceed their load limit.
     - medium
     - Place it R270 (DEF orientation E), pins toward the equalizer.
     - floorplan check in CI; review run of the tap store's pin side, load and slew on the routed lane
   * - DR-12
     - On a 3,200 x 2,000 um die the top region is smaller than its logic needs at 52%.
     - medium
     - Size the die from the first synthesis.
     - review run of the top region's area and utilization on the routed top
   * - SR-1
     - Picking the largest window energy always returns P = LAGS and s = 0, because a longer window never has less energy.
     - high
     - The smallest P whose best window holds a configured fraction of the total energy, ties to the lowest start.
     - lane bench, run ``test=search``
   * - SR-2
     - A lane that starts at an unknown phase correlates only noise and streams misaligned windows forever.
     - high
     - An acquisition state correlates every symbol, moves the boundary by ``LAGS`` after each superframe without a peak above the lock threshold, and streams only after lock.
     - lane bench, run ``test=acquire``
   * - SR-3
     - A tap write that arrives while the rotation runs is rotated twice, left unrotated, or lost between the read and write-back of its word.
     - high
     - The epoch increments at the rotation's first access, every tap write is rejected until its last, and the new epoch is reported only then.
     - lane bench, run ``test=epoch``
   * - SR-4
     - A reset of one domain clears FIFO registers that feed running logic in the other domain asynchronously.
     - medium
     - The other domain sees a reset only as a synchronized level, used as a synchronous clear.
     - lane bench, runs ``test=fifo_reset`` and ``test=resets``; top bench, run ``test=reset_random``; crossing check at sign-off
   * - SR-5
     - Rotating taps in place can saturate them, and rounding errors add up with every change of start.
     - medium
     - Host taps are limited to a complex magnitude of 32,767, and all taps are rewritten after at most 16 rotations.
     - lane bench, run ``test=saturate``
   * - SR-6
     - Disabling a lane can stop it while a symbol is half equalized, and an unpaired tone in the merge shifts later pairs.
     - medium
     - A lane stops only after every symbol whose tones have started to return has left through the demapper port.
     - top bench, run ``test=lane_disable``: a symbol half returned when the bit is cleared comes out whole

Spare cells
-----------

The spare-cell plan of release 1.3 was reviewed in the same way. Its ids
belong to this table alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A spare flop left unclocked can never be clocked by a metal-only change, since every leaf is full and a gated leaf ticks only on its own write.
     - high
     - Each register cluster's gate hangs on a leaf of its unit's branch now, and its clock, reset and ``scan_en`` nets keep four free loads.
     - spare report, section 4 (free loads); sign-off's clock figures and the clock report with the spare flops counted; the scan shift through every chain
   * - SR-2
     - The nearest chain or reset leaf can belong to the other clock or reset domain (the FIFO's clk_smp chain, its read side's reset).
     - medium
     - A cluster takes its clock branch, reset net and chain neighbours from its own unit's registers, traced to their roots.
     - spare report, section 4 (domains); sign-off's crossings check
   * - SR-3
     - The read path at +0.320 ns holds one added stage and no second one.
     - medium
     - The margin is measured on the read path itself. The premise was wrong, because the +0.320 ns path is not a read. Release 1.3's record gives +1.331 ns into the ``cfg_rdata`` registers, and no cell on the read path was resized.
     - spare report, section 7 (``cfg_rdata`` slacks); run record ``spares-1``
   * - SR-4
     - The first mix cannot carry a 4-bit field or a 4-bit reset value change.
     - medium
     - A register cluster has 4 flops, 4 multiplexers, 2 and2, 2 or2 and 4 inverters.
     - spare report, section 1 (spares by kind)
   * - SR-5
     - A tie cell moved for a constant breaks the base layers.
     - low
     - A constant changes by rewiring to a cluster's tie net or a spare inverter on it (plan, Spare cells).
     - the frozen check of the next metal-only change. Closed by release 1.4's frozen check (run ``record-4``), which finds no base-layer change and no cell moved at either level, with ``ID`` bit 0 made 0 on a spare tie net.
   * - SR-6
     - A distance over every placed cell counts the top's clock trees at the south edge.
     - low
     - The distance counts logic cells alone, and clock and reset tree cells and repeaters are reported apart.
     - spare report at the top, section 5

Metal-only change of release 1.4
--------------------------------

The mapping of ``EVENTS.moved`` and the new ``ID`` onto the spares of
release 1.3 was reviewed in the same way. Its ids belong to this table
alone. The results of run ``eco-2`` come from the change's figures report
and the spare report run again on the new layouts, and those of
``record-4`` from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 22 20 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - ME-1
     - A read stage taken from the register cluster, up to 424 um from the read multiplexer, puts about 1 ns of wire on the read path.
     - high
     - The read stage comes from a logic cluster near bit 3's read gates, and the long wire is the ``moved`` flop's output.
     - slow-corner setup slack of the path into ``cfg_rdata[3]`` and of the ``moved`` flop's input, and the length of each new net
     - ``eco-2``: +1.771 ns into ``cfg_rdata[3]``, +2.436 ns at the flop's input, 229.5 um on the flop's output, the read wire of bit 3 from 227.0 to 303.1 um
   * - ME-2
     - Bit 3 of ``EVENTS`` and bit 1 of ``ID`` read 0 in the frozen RTL, so the 0x06 read select, the ``EVENTS`` write strobe and the written bit 3 need not exist as nets.
     - medium
     - The stages list every tapped net with its fanout and stop if one is missing or would exceed 8 loads. A missing select is decoded from existing nets with logic-cluster gates.
     - the stages' list of tapped nets, sign-off's fanout check, the spares used against those left
     - ``eco-2``: every tapped net found and none decoded again, at most 7 loads on a tapped net, 9 of 1,290 spares used in the lane and 3 of 526 at the top. ``record-4``: no pin over 8 loads at either level.

Area recovery of release 2.0
----------------------------

The plan's section on the area recovery was read against the requirements,
the rest of the plan, release 1.4's RTL and specification and the locked
benches. Its ids belong to this table alone. ``unit-search`` is the
correlator and search unit bench (``make unit-search``), and
``release-2.0`` the release run of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 22 20 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - AR-1
     - The placed goal took sign-off's cell area as including the SRAMs. It does not, so a goal of 814,000 um2 is only 8.1% below release 1.4 and a lane that misses 10% would pass.
     - high
     - The placed goal is at most 797,500 um2 (0.9 x 886,169), standard cells only, with the spares in.
     - sign-off's ``cell_area_um2`` goal in ``signoff/str_lane.toml``
     - ``release-2.0``: 750,586 um2 with the spares, 15.3% below release 1.4, goal passed
   * - AR-2
     - The baseline mixed two bases, synthesized area without scan and with it, so the target and the register count that it takes were misstated.
     - high
     - One basis: synthesized area plus 14.515 um2 a register, as the outline's derivation counts.
     - the floorplan derivation of both builds and ``scripts/unit_size.py``, in the plan's section Area recovery of release 2.0
     - 790,441 to 674,206 um2 (-14.7%) on the outline's basis; 793,581 to 678,465 um2 (-14.5%) by unit
   * - AR-3
     - Two passes after the correlation, each over 24 stored energies, end near sample 606, past the sample 600 by which the correlator clock must stop.
     - high
     - Exactly two passes, the first on the lag stream, ending by about E+55.
     - the benches' correlator-clock and ``PEAK`` checks in every run, the clock watch (from release 2.1 also the stop of the correlator clock after a stop of timing), and ``unit-search`` (``search_done`` by E+55)
     - passes end at E+30 and ``search_done`` comes at E+34 in every ``unit-search`` run; latest correlator rise while locked at sample 582 (``make clock-watch``, 12 of 12 runs of each bench)
   * - AR-4
     - Removing both equalizer delay copies needs the tap read a cycle before the transfer, and a host tap write between the read and the transfer is then missed.
     - medium
     - One copy fewer: the tap store is read in the transfer cycle from ``tone_index`` (latency 6).
     - the lane bench's tap-version check with tap writes between tones, and the tone latency figure
     - every lane bench run passes; ``bench_tone_latency_cycles`` 6
   * - AR-5
     - A latch array for the write buffer or an RTL clock gate on the FIFO's ``clk_smp`` words fails the lane bench's clock watch and sits outside the scan chains.
     - medium
     - No latch array and no RTL gate on ``clk_smp``. The FIFO words are gated by synthesis's enable gating, or the cause is recorded.
     - the clock watch of each bench, the scan shift, and the ``clk_smp`` insertion and skew figures
     - clock watch 12 of 12 runs of each bench; the ``clk_smp`` words stay ungated, with the cause in the plan (``test_mode`` on the reset synchronizer's bypass puts each enable on an excepted path); clk_smp 1.512 / 0.027 ns insertion and skew, scan shift through 44 chains
   * - AR-6
     - The correlator has no clear at ``run_start``. A stop in the last 23 samples of a correlation leaves lags to become final on the new run's samples with no lag 0, and a search that counts 24 streamed lags stays misaligned.
     - medium
     - A stream restarts on lag 0, a stream without lag 0 is dropped, ``run_start`` clears the search, and ``search_done`` is held to E+34 by a counter.
     - ``unit-search`` (a stop in each of the last 23 samples and a restart, against the model), ``make unit-search-faults``, and from release 2.1 the lane bench's runs ``test=fifo_reset`` and ``test=resets``, a restart and a stop with ``cfg_req`` in every cycle of a sync symbol's search, with their faults in ``make bench-faults-lane``
     - ``unit-search`` passes with seeds 1 to 3 and fails on each of its three planted faults; the locked benches pass
