Kampot-STR implementation plan
==============================

Kampot-STR finds the symbol timing and cyclic-prefix length of each of four
DMT lanes, streams aligned 512-sample windows to a shared FFT outside the
block, and equalizes the returning tones per lane before they leave for the
demapper. It is built in IHP SG13G2 at 133.3 MHz as one lane partition
(``str_lane``), hardened once and placed four times, and a top level
(``str_top``). The ports, registers and arithmetic are in the interface
specification. This plan gives the structure, the rates
and budgets that size it, the clocks, the floorplan and the power grid.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - clock
     - function
   * - lane
     - ``afe_capture``
     - clk_smp
     - registers the AFE sample and packs four samples into a 48-bit word
   * - lane
     - ``cdc_fifo``
     - both
     - eight-word asynchronous FIFO with Gray pointers
   * - lane
     - ``lane_framer``
     - clk_core
     - sample and symbol counts, acquisition, window positions, loss of timing
   * - lane
     - ``delay_line``
     - clk_core
     - 40-word write buffer, 256x48 SRAM ring of 1,024 samples, window read and alignment
   * - lane
     - ``lag_correlator``
     - gated clk_core
     - ``LAGS`` correlators against the training signs
   * - lane
     - ``window_search``
     - gated clk_core
     - energies, window sums for every prefix, running maxima, selection
   * - lane
     - ``lane_regs``
     - clk_core
     - lane registers, status word, start epoch checks
   * - lane
     - ``tap_store``
     - clk_core
     - 256x64 SRAM of taps and its arbiter
   * - lane
     - ``realign``
     - clk_core
     - tap rotation on a change of window start
   * - lane
     - ``tone_equalizer``
     - clk_core
     - two-tap complex equalizer, one tone a cycle
   * - top
     - ``pkt_decoder``
     - clk_core
     - configuration packets, top registers, lane enables
   * - top
     - ``fft_arbiter``
     - clk_core
     - FFT grants and the lane-order queue
   * - top
     - ``tone_reorder`` (four)
     - gated clk_core
     - bit-reversed tones into natural order, two 256x32 banks per lane
   * - top
     - ``tone_merge``
     - clk_core
     - two tones and a tag per demapper beat

SRAMs, clock gates, reset synchronizers and bit synchronizers are used only
through the wrappers ``sram_1p_256x48``, ``sram_1p_256x64``, ``sram_2p_256x32``,
``clock_gate``, ``reset_sync`` and ``sync_bits``.

Rates
-----

A symbol is 544 samples, 4,352 ns at 125 MS/s, or 580.3 clk_core cycles. Each
lane therefore needs, per 580.3 cycles:

.. list-table::
   :header-rows: 1

   * - path
     - per lane
     - four lanes
   * - FFT sample bus
     - 128 beats
     - 512 beats, 88.2%
   * - FFT tone bus
     - 128 beats
     - 512 beats, 88.2%
   * - reorder to lane
     - 256 tones, 44.1% of the lane's port
     -
   * - demapper
     - 128 beats
     - 512 beats, 88.2%
   * - delay line SRAM port
     - 136 writes and 129 reads, 45.7%
     -

Sync symbols are not sent to the FFT, so these figures are upper bounds.

Delay line and write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window that starts at a sample offset that is not a multiple of four spans
129 SRAM words. While the 129 reads run, ``129 x 125 / 133.3 / 4 = 30.2`` words
arrive, and a 40-word write buffer holds them. In four-lane streaming at
125 MS/s the buffer peaks at 31 words (top testbench, run ``workload``).

After an FFT stall a grant can follow a window's last read at once, and two
windows read back to back would let about 60 words arrive. Reads therefore
wait in any cycle in which the buffer holds 36 words or more, and the cycle
goes to a write. The flag is registered from the next count, so the buffer
never holds more than 36 words, and the margin of 5 words over the streaming
peak means that reads never wait in normal operation.

The ring of 1,024 samples keeps a window's samples for 512 samples
(546 cycles) after its last sample. With the FFT ready, the fourth lane in a
round waits at most 3 x 128 = 384 cycles, so 162 cycles of FFT stall are
absorbed before a window overruns.

The window queue holds eight windows. When a ninth completes, its first
sample lies at least 8 x 544 = 4,352 samples after that of the oldest, whose
samples are therefore overwritten. The oldest leaves the queue and is counted
as owed. The owed count has 8 bits, the width of a lane's field of
``DROPPED``, so the host can still tell every dropped window between two
reads of that register. A stall of 263 windows (about 1.5 ms at
``SYNC.period`` 4) reaches the limit.

Search timing
~~~~~~~~~~~~~

The correlation of a symbol that starts at ``m0`` ends with sample
``m0 + 510 + LAGS``. The search finishes within 300 cycles after it, that is
by about sample ``m0 + 870`` at LAGS = 32. The first data window after the sync
symbol ends with sample ``m0 + 544 + w + 511`` (at least ``m0 + 1,062``), so its
start is known before it is complete.

Size
----

The lane's size follows ``LAGS``: the correlator has one accumulator per lag
and the search one window-sum, running-maximum and start register per prefix.
The first synthesis sets ``LAGS`` within 24 to 40 so that a lane comes nearest
18,000 cells. The figures of that synthesis are in the README, with the run
that produced them.

The flat synthesis of the frozen RTL (``make synth``) gives a lane of 48,297
standard cells and 7,782 registers at ``LAGS`` = 24, 2.7 times the plan's
18,000. The top's current synthesis gives 9,803 standard cells and 2,629
registers without the lanes (the outline in the Floorplan section was derived
from an earlier build of 9,799), against the plan's 11,000. The plan gave no
estimate below these two totals, so the tables below show where the cells are
rather than which estimate each unit missed. You make them with ``python3 scripts/unit_size.py``,
which synthesizes the lane at ``LAGS`` = 24 and 32 and the top with the
synthesis settings of ``make synth``, but keeps every module of the RTL. Logic
is still optimized across the module borders, and the kept modules cost 118
cells in the lane at 24 lags and 308 at the top against the flat builds. The
script stops if the units do not add up to the totals of their own run.
SRAMs and the lanes placed in the top are not counted as cells.

.. list-table:: Lane by unit, from ``python3 scripts/unit_size.py``
   :header-rows: 1

   * - unit
     - cells at LAGS = 24
     - registers at LAGS = 24
     - cells at LAGS = 32
     - registers at LAGS = 32
   * - afe_capture
     - 308
     - 100
     - 309
     - 100
   * - cdc_fifo
     - 1,521
     - 442
     - 1,534
     - 442
   * - lane_framer
     - 1,672
     - 270
     - 1,633
     - 270
   * - delay_line
     - 11,450
     - 2,524
     - 11,426
     - 2,524
   * - lag_correlator
     - 6,850
     - 1,158
     - 9,098
     - 1,526
   * - window_search
     - 10,576
     - 1,829
     - 14,226
     - 2,485
   * - realign
     - 1,860
     - 146
     - 1,900
     - 146
   * - tap_store
     - 280
     - 66
     - 273
     - 66
   * - tone_equalizer
     - 12,576
     - 986
     - 12,620
     - 986
   * - lane_regs
     - 1,053
     - 256
     - 1,047
     - 256
   * - clock gates, reset synchronizers and glue
     - 269
     - 5
     - 294
     - 5
   * - lane
     - 48,415
     - 7,782
     - 54,360
     - 8,806

.. list-table:: Top by unit, from ``python3 scripts/unit_size.py``
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - pkt_decoder
     - 2,732
     - 649
   * - fft_arbiter
     - 1,150
     - 353
   * - tone_reorder (four)
     - 3,047
     - 940
   * - tone_merge
     - 2,504
     - 685
   * - clock gates, reset synchronizers and glue
     - 678
     - 2
   * - top without the lanes
     - 10,111
     - 2,629

Four units hold 86% of the lane at 24 lags: the equalizer (12,576 cells), the
delay line (11,450), the search (10,576) and the correlator (6,850). Each of
them alone holds between 38% and 70% of the plan's whole lane, while the
other six units and the glue take 6,963 cells together. The difference from
the plan therefore lies in these four, and not in ``LAGS`` alone:

* the correlator and the search grow by 737 cells and 128 registers a lag, so
  at the planned 32 lags they hold 23,324 cells, more than the plan's whole
  lane, and the lane holds 54,360
* the equalizer forms two complex products a tone at one tone per cycle, and
  no part of it scales with ``LAGS`` (about 12,600 cells at both counts)
* the delay line's 40-word write buffer (``buffer_word``) holds 1,920 of its
  2,524 registers

The top comes out at 10,111 cells with its modules kept, under the plan's
11,000, so the growth to about 203,000 cells in all comes from the lanes
alone.

Clocks
------

clk_core enters at the middle of the west edge. A planned trunk climbs the west
channel to the channel between the lanes and the top region, runs east to the
middle of the die and branches as an H to the four lane columns. Each leaf
feeds a lane's clk_core pin and the lane's reorder gate. The top's own logic
hangs on a separate branch, balanced to the same leaf latency.

.. list-table::
   :header-rows: 1

   * - gate
     - level
     - site
     - enable
   * - lane entry (``u_laneN/u_entry_gate``)
     - lane
     - within 30 um of the lane's clk_core pin
     - ``cfg_lane_en`` from ``pkt_decoder``
   * - correlator and search (``u_laneN/u_corr_gate``)
     - lane
     - beside the entry gate, fed from the same pin
     - correlator clock enable of ``lane_framer`` and ``cfg_lane_en``
   * - reorder banks (``u_reorderN/u_gate``)
     - top
     - beside the lane's bank pair
     - the reorder's own bank-activity register

Each gate is an ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. The plan
for the trunk (its route, buffer and gate sites and the planned arrival at each
gate, about 2.5 ns with a spread of at most 0.25 ns) is written by the top's
floorplan script, and the clock report lists the built arrival beside it.

Enable budget
~~~~~~~~~~~~~

Every enable is launched by a register at the leaf latency (at most 5.1 ns)
and captured by a gate clocked at about 2.5 ns, one period later:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - capture edge at the gate, ``7.5 + 2.5``
     - 10.0
   * - launch at the leaf
     - -5.1
   * - clock-to-output
     - -0.4
   * - setup uncertainty
     - -0.225
   * - gate setup
     - -0.25
   * - 5% OCV on both clock paths, about
     - -0.2
   * - left for the enable's logic and wire
     - 3.8

No register is clocked ahead of a gate, since its latency of about 2.5 ns
would break the skew target of 0.6 ns over all registers.

Enable gates
~~~~~~~~~~~~

Synthesis turns the enables of registers into clock gates of the same cell,
``sg13g2_slgcp_1`` (``tools/synth.tcl``); the RTL is unchanged. Each gate
takes one enable and at most eight registers, the library's fanout limit.
The gate has one drive strength, too weak for eight clock pins within the
clock slew limit of 150 ps, so the layout puts one ``sg13g2_buf_4`` beside
each gate before the trees are built, and the gate and its buffer stand in
the place of a leaf buffer of the tree. Where they sit:

* in the lane, 569 gates with 3,308 registers below the entry gate and 404
  gates with 2,343 registers below the correlator gate; clk_smp has none,
  since synthesis gated none of its enables;
* in the top, 280 gates with 1,541 registers on the branches of the top's own
  logic and below the reorder gates.

Counts are from the synthesis of the release 1.1 netlists; the clock report
(``make clock-report``) and the lane's clock-tree report count them in the
layout. The layout's scan step joins each gate's test enable, which synthesis
ties low, to ``scan_en``, so that the registers behind it shift in the shift
mode. The tree builder takes each gate's clock pin as a sink and balances it,
with the delay of the gate and its buffer, against the registers on the same
branch; the trunk and the twelve regional gates are as planned.

An enable gate's enable is launched by a register at the leaf latency and
captured by the gate's latch at the gate's own clock arrival, one period
later. The gate sits at the leaf level, so its arrival is that of its
registers less the delay of the gate and its buffer, and the enable has most
of the 7.5 ns period for its logic and wire, against 3.8 ns for a regional
gate. The enable is timed by the gate's clock-gating setup and hold checks
with propagated clocks, in both modes and at every corner, with the same
uncertainty and OCV as every path and with no exception.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - other
   * - clk_core
     - at most 5.1 ns, both modes
     - at most 0.6 ns, both modes
     - trunk arrival spread at the gates at most 0.25 ns; built arrival within 10% of plan at every gate
   * - clk_smp
     - at most 4.6 ns
     - at most 0.5 ns
     -

clk_smp enters at the middle of the south edge and is balanced as an H along
the south channel to the four lanes' clk_smp pins. Only capture and the FIFO
write side use it.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The FFT sits
beyond the transmitter, so its ports keep only ``7.5 - 4.9 = 2.6`` ns inside
the block, which is why every FFT port has a register at its pin with no logic
between them.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - delay
     - left inside
   * - AFE (per lane)
     - south
     - clk_smp
     - 3.6 ns, min 0.3 ns
     - 4.4 ns
   * - FFT samples and tones
     - north
     - clk_core
     - 4.9 ns
     - 2.6 ns
   * - demapper
     - east
     - clk_core
     - 3.0 ns
     - 4.5 ns
   * - packets
     - east
     - clk_core
     - 3.4 ns
     - 4.1 ns

Lane budgets
~~~~~~~~~~~~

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

Floorplan
---------

The die is a 1.6:1 rectangle. The four lanes sit in a row along the south
edge, west to east in lane order, each above its own AFE pins. The top region
lies under the north edge, with the eight banks in two rows of four, each
lane's pair in its own column. The upper row is placed R0 and the lower row MX,
so that both rows' pins face a shared logic channel. The FFT ports cross the
upper row on Metal5 to their registers in that channel, and ``pkt_decoder`` and
``tone_merge`` sit at its east end near the east ports.

Inside a lane, the AFE pins, capture, FIFO and delay line are at the south,
the correlator and search in the middle, and the equalizer, realignment and tap
store in the north half under the lane's interface pins. The tap store is as
wide as the lane, so it stands R270 (DEF orientation E) along the lane's east
edge with its pins on its west face, toward the equalizer.

The first estimate of 22 um2 a cell gives a lane of 18,000 cells and two SRAMs
about 1.08 mm2 at 52% utilization, and a top region about 1.95 mm2. The
floorplan scripts recompute the outline from the synthesized netlists and
print the derivation. From the synthesis of the frozen RTL (``LAGS`` = 24):

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top region
   * - standard cells
     - 48,297 cells, 753,729 um2
     - 9,799 cells, 192,199 um2
   * - scan flops replacing plain ones
     - 7,782, adding 112,957 um2
     - 2,629, adding 38,160 um2
   * - SRAMs
     - 164,030 um2
     - 8 banks, 770,133 um2
   * - area at 52% utilization
     - 1,982,147 um2
     - 1,924,025 um2

The die is four lane columns and five 20 um channels wide, and a lane plus the
top region high, with the channels and the core margins. Solving ``W = 4 w + 5 x 20`` and ``H = 1.6 W`` with
``w x h = 2.0 mm2`` for each lane and ``(W - 40) x t = 1.92 mm2`` for the top
region gives lanes of 994.56 x 2,014.74 um, a top region of 4,038.56 x
474.08 um and a die of 4,078.56 x 2,551.50 um (aspect 1.598, 10.41 mm2).
The lane's core is then 51.9% used after scan, and the top region 52.3%.

In release 1.1 synthesis turns the registers' enables into clock gates (see
Clocks, Enable gates), which takes the multiplexers out: 36,651 lane cells of
676,029 um2 and 7,061 top cells of 213,185 um2 with scan. The same
derivation then gives lanes of 962.40 x 1,924.02 um (1,851,677 um2) with the
core 52.0% used after scan, and a die of 3,949.92 x 2,472.12 um, within the
die-area goals of release 1.0. The partitions still start at 52%, so the
outline shrinks with the cells and is not held at release 1.0's.

Power
-----

Partitions carry their grid on Metal1 rails, Metal5 straps over the SRAMs and
TopMetal1 stripes, with supply pins on TopMetal1. The top routes signals up to
TopMetal1 and carries power on TopMetal2 stripes that join the lanes'
TopMetal1 pins. The static drop limit of 3% per rail is split as 1.5% in the
lane and 1.5% at the top, because the drops of the two levels add.

Test
----

Every register is a scan flop. A chain holds registers of one clock only, at
most about 1,000 flops, and never ends on a synchronizer's first stage. A lane
has ten chains (chain 0 on clk_smp, chains 1 to 9 on clk_core), and the top
logic four. In shift mode ``scan_en`` and ``test_mode`` are 1, the gates pass
the clock, the reset synchronizers are bypassed and the SRAMs are held idle.

Spare cells
-----------

Release 1.3 adds spare cells to both levels of release 1.2, so that a later
functional change can be made in metal and vias alone. Every existing cell
keeps its place, the spares take the place of fillers, and only their own
nets are new. Every clock, reset and ``scan_en`` leaf is built to the fanout
limit of 8, and a later change can add no buffer, so spare flops get their
clock, reset and chain place now. The figures below are from the stage's log
and the spare report on the routed databases of the release run (see the run
record ``spares-1``).

Changes the spares must carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - cells taken from the spares
   * - sticky status bit, set by an existing strobe, read through an existing
       read multiplexer
     - 1 spare flop with its gate enabled, 1 multiplexer on the read, 2 or 3
       two-input gates
   * - read-only field of up to 4 bits from existing nets
     - 4 two-input multiplexers, and2 or or2 of one register cluster
   * - reset value of up to 4 register bits changed
     - 2 inverters around each flop (a register cluster has 4)
   * - constant bit changed
     - a 0 from a cluster's tie net, a 1 from a spare inverter on that net
   * - one more term on an existing enable or select
     - 1 or 2 two-input gates

Clusters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - where
   * - logic cluster, 17 cells
     - 2 ``mux2``, 3 ``nand2``, 3 ``nor2``, 2 ``inv``, 1 ``xor2``, 1
       ``a21oi``, 1 ``buf_4``, 4 ``tielo``
     - at the centre of the logic cells of each grid square, then where logic
       lies farthest from a cluster
   * - register cluster, 25 cells
     - 4 ``sdfrbpq_1`` flops, 1 ``slgcp_1`` gate with its ``buf_4``, 1 reset
       buffer, 1 ``scan_en`` buffer, 1 ``dlygate4sd3_1`` chain delay, 4
       ``mux2``, 2 ``and2``, 2 ``or2``, 4 ``inv``, 4 ``tielo``
     - two for each of ``lane_regs`` and the framer in the lane and of
       ``pkt_decoder`` at the top, at the centres of the unit's two halves

A tie cell drives at most 8 pins, hence four a cluster. Spare outputs are left
open. A register cluster's gate hangs on the clock leaf nearest the cluster
that has a load to spare, on its unit's own regional branch (clk_core under
the lane's entry gate, and the east branch at the top). Its reset buffer takes
one load of a net of its unit's own reset tree, its ``scan_en`` buffer one
load of the ``scan_en`` tree in the same polarity, and both leave four free
loads. The four flops are stitched into the unit's chain between two of its
registers on one clock leaf, behind the delay cell, because their clock
arrives later. The gate's enable is the first spare flop's output, not a tie:
with a tied-low enable the timer takes the gated clock as a constant in both
modes and leaves the next register's scan input untimed. The flop resets to
0, so the gate stays off in functional mode and the spare flops take no clock
power. In shift mode the gate's test enable passes the clock.

Count and spread
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - logic clusters
     - 70, on a 150 um grid
     - 28, north of the lanes
   * - register clusters
     - 4
     - 2
   * - spare cells
     - 1,290
     - 526
   * - spare area
     - 13,017 um2, 0.71% of the core
     - 5,400 um2, 0.06% of the core
   * - utilization of the core
     - 57.28%
     - 56.47% of the top region
   * - spare leakage, slow corner
     - 0.50 uW, 1.0% of the other cells'
     - 0.21 uW, 1.2% of the other cells'
   * - largest distance from a logic cell to a logic cluster
     - 227 um
     - 335 um
   * - largest distance from a unit register to its register cluster
     - 424 um (``lane_regs``), 861 um (framer)
     - 374 um (``pkt_decoder``)
   * - nets routed again or new
     - 353 of 460 allowed
     - 150 of 162 allowed

The first plan asked for about 150 um to a logic cluster in the lane, about
100 um at the top with about 40 clusters, and about 50 um from each register
to its cluster. The layouts correct it in three places:

* Each logic cluster brings four tie nets, and a register cluster about 19
  nets, and every one counts against the limit of 1% of the level's nets
  routed again. At the top 28 logic clusters fit within 162 nets, not 40.
  They sit in the band of top logic north of the lanes, and the farthest
  logic cell is 335 um from one.
* In the lane the grid leaves out squares with fewer than 50 logic cells, and
  the cells near the north-east corner are 227 um from a cluster. A change
  there takes a few hundred um of Metal2 to Metal5 wire, which the lane's
  margins carry.
* ``lane_regs`` spreads over about 470 x 650 um and the framer over most of
  the lane's height, so no cluster of 25 cells lies within 50 um of every
  register. Most registers are over 50 um from their nearest cluster (225 of
  274 in ``lane_regs``, 240 of 270 in the framer, 582 of 649 in
  ``pkt_decoder``), and a spare flop's wire to its unit's logic is a few
  hundred um.

Read path margin
~~~~~~~~~~~~~~~~

The first plan took the lane's worst setup path, +0.320 ns at the slow
corner, for a register read into ``cfg_rdata``. It is not: that path runs from
``u_search.search_peak[0]`` to ``u_framer.symbol_position[9]``. The read path
keeps +1.331 ns into the ``cfg_rdata`` registers and +3.441 ns at the
``cfg_rdata`` ports, and the top's ``answer_data`` registers keep +0.655 ns
from the lanes' pins. One added two-input stage (about 0.2 ns at the slow
corner) and 100 um of wire fit on every bit with room to spare, so no cell on
the path was resized.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change keeps every base-layer shape of release 1.3 (the same
cells in the same places, fill included), adds and moves no cell, and uses
spares and existing cells alone. List the spares with their prefix
(``spare_``): each name gives its cluster and role, and the spare report gives
each cluster's place and free loads. A spare flop keeps the clock, reset and
chain place that release 1.3 gave it, so it stays in its unit's domains and
the scan shift still covers it. To use one, move its gate's enable from the
first spare flop's output to a spare inverter whose input is on a tie net,
and rewire the flop's D and Q. A constant bit is
changed by taking a 0 from a cluster's tie net or a 1 from a spare inverter
whose input stays on that net. A tie cell is never moved for it, because that
would change the base layers.

Metal-only change of release 1.4
--------------------------------

Release 1.4 adds ``EVENTS.moved`` to the lane and raises the top's ``ID`` to
0x5354_0102 on release 1.3's routed layouts, in metal and vias alone. The
change stage of each level finds the nets it taps by query on the routed
database, takes its cells from the spare clusters, and routes only the nets
that it touched. Unless another run is named, the figures in this section
are from run ``eco-2``: the stage's own log, the change's figures report
(spares used and left, the changed nets with their lengths and slacks) and
release 1.3's spare report run again on the new layouts.

Tapped nets
~~~~~~~~~~~

In the frozen RTL bit 3 of ``EVENTS`` and bit 1 of ``ID`` read 0, so
synthesis folded them away and the change cannot start from an existing
cell of either bit. Every net that the change needs still existed in
release 1.3's netlist, and no select had to be decoded again. A tapped net
may drive at most 8 loads with its new one.

.. list-table::
   :header-rows: 1

   * - signal
     - net
     - where it was found
     - loads before and after
   * - set strobe (step enable of ``EPOCH``)
     - ``net2541``
     - enable of ``clockgate$_12``, the gate above the ``EPOCH`` registers
     - 5 and 6
   * - ``EVENTS`` write strobe
     - ``_18062_``
     - beside ``request_data[0]`` in the next state of bit 0, and the same for bit 1
     - 3 and 4
   * - written data bit 3
     - ``net6224``
     - data input of ``search_shift[3]``, a buffered copy of ``request_data[3]``
     - 6 and 7
   * - read select of 0x06
     - ``_18061_``
     - partner of each ``EVENTS`` bit in its read term
     - 4 and 5
   * - bit 3 of the read value
     - ``_24459_``
     - output of ``_52343_``, where the read terms of bit 3 meet
     - 1, its load moved to the read stage
   * - ID read strobe (top)
     - ``eco1_net_7``
     - input B of ``eco1_cell_8``, the OR gate ahead of ``response_word0[0]``, decoded from all eight address bits
     - 1, its load moved to bit 1

Mapping
~~~~~~~

The lane takes 8 spares and the top 2. The figures report also counts the
clock gate whose enable moved and the tie cell that took a new load, hence
9 used of the lane's 1,290 and 3 of the top's 526.

.. list-table::
   :header-rows: 1

   * - function
     - spare cell
     - cluster
     - nets
   * - ``moved`` register
     - ``spare_rregs0_ff0`` (``sdfrbpq_1``)
     - ``spare_rregs0``
     - D ``eco2_moved_next``, Q ``spare_rregs0_chain1``
   * - enable of the cluster's clock gate, a constant 1
     - ``spare_rregs0_inv0`` (``inv_1``)
     - ``spare_rregs0``
     - ``spare_rregs0_low3`` in, ``eco2_rregs0_enable`` to ``spare_rregs0_gate``
   * - clear on a write of 1 to bit 3
     - ``spare_rregs0_and0`` (``and2_1``)
     - ``spare_rregs0``
     - ``_18062_`` and ``net6224`` in, ``eco2_moved_clear`` out
   * - hold unless cleared
     - ``spare_rregs0_mux0`` (``mux2_1``)
     - ``spare_rregs0``
     - selects ``spare_rregs0_chain1`` or the tie net, ``eco2_moved_held`` out
   * - set, which wins over a clear
     - ``spare_rregs0_or1`` (``or2_1``)
     - ``spare_rregs0``
     - ``eco2_epoch_step`` and ``eco2_moved_held`` in, ``eco2_moved_next`` out
   * - repeater of the set strobe
     - ``spare_l45_buf0`` (``buf_4``)
     - ``spare_l45``
     - ``net2541`` in, ``eco2_epoch_step`` out
   * - read term of ``moved`` with the 0x06 select, merged into bit 3
     - ``spare_l32_aoi0`` (``a21oi_1``)
     - ``spare_l32``
     - ``spare_rregs0_chain1``, ``_18061_`` and ``_24459_`` in, ``eco2_read_bit3_n`` out
   * - read polarity
     - ``spare_l32_inv1`` (``inv_1``)
     - ``spare_l32``
     - ``eco2_read_bit3`` to ``_52344_``
   * - top, ``ID`` bit 1 raised on an ID read
     - ``spare_l08_nor1`` (``nor2_1``) and ``spare_l08_inv0`` (``inv_1``)
     - ``spare_l08``
     - ``_02642_`` and ``eco1_net_7`` in, ``eco2_id_bit1`` to ``response_word0[1]``
   * - top, ``ID`` bit 0 cleared
     - tie net of ``spare_l08_tie1``
     - ``spare_l08``
     - ``spare_l08_low1`` in place of ``eco1_net_7`` at ``eco1_cell_8``

No constant 1 was needed at the top. The ID read strobe itself is raised
into bit 1, and bit 0's ID term is moved onto the tie net that the NOR gate
left.

Lengths and slacks
~~~~~~~~~~~~~~~~~~

Setup is the worst slack at the slow corner of the paths through the net's
driver, and hold the same at the fast corner, in the functional mode with
parasitics and a derate of 0.95 early and 1.05 late. Tie nets and ``eco2_rregs0_enable`` are constant and not timed.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - length before and after (um)
     - setup (ns)
     - hold (ns)
   * - ``net2541``
     - ``rebuffer2541`` (``inv_1``)
     - 541.7, 596.5
     - +2.947
     - +0.553
   * - ``eco2_epoch_step``
     - ``spare_l45_buf0``
     - new, 425.9
     - +3.175
     - +0.635
   * - ``_18062_``
     - ``_45946_`` (``nor2b_1``)
     - 36.3, 39.1
     - +2.436
     - +0.590
   * - ``net6224``
     - ``fanout6224`` (``buf_1``)
     - 578.2, 599.4
     - +4.707
     - +0.382
   * - ``eco2_moved_clear``
     - ``spare_rregs0_and0``
     - new, 4.9
     - +2.436
     - +0.547
   * - ``eco2_moved_held``
     - ``spare_rregs0_mux0``
     - new, 16.6
     - +2.436
     - +0.393
   * - ``eco2_moved_next``
     - ``spare_rregs0_or1``
     - new, 49.6
     - +2.436
     - +0.393
   * - ``spare_rregs0_chain1``
     - ``spare_rregs0_ff0``
     - 34.6, 229.5
     - +4.443
     - +0.248
   * - ``_18061_``
     - ``_45945_`` (``nor3_1``)
     - 256.5, 278.5
     - +1.615
     - +0.590
   * - ``_24459_``
     - ``_52343_`` (``nand3_1``)
     - 227.0, 156.7
     - +1.889
     - +0.738
   * - ``eco2_read_bit3_n``
     - ``spare_l32_aoi0``
     - new, 32.3
     - +1.771
     - +0.662
   * - ``eco2_read_bit3``
     - ``spare_l32_inv1``
     - new, 114.1
     - +1.771
     - +0.662
   * - top, ``eco1_net_7``
     - ``eco1_cell_7`` (``buf_1``)
     - 211.4, 196.1
     - +4.242
     - +0.510
   * - top, ``_02642_``
     - ``_06786_`` (``inv_1``)
     - 6.4, 161.2
     - +0.405
     - +0.451
   * - top, ``eco2_id_bit1_n``
     - ``spare_l08_nor1``
     - new, 37.6
     - +0.405
     - +0.451
   * - top, ``eco2_id_bit1``
     - ``spare_l08_inv0``
     - new, 208.2
     - +0.405
     - +0.451

The register of ``cfg_rdata[3]`` keeps +1.771 ns at the slow corner, and
the smallest slack into any ``cfg_rdata`` register is +1.386 ns, on bit 15.
At the top the smallest slack into ``answer_data`` is +0.654 ns.

What the layouts show
~~~~~~~~~~~~~~~~~~~~~

``spare_rregs0`` lies among the ``EVENTS`` registers, about 19 um from their
centre, so the flop and its set and clear gates are joined by nets of at
most 50 um. The set strobe is the exception. Its nearest pin, the enable of
the clock gate above ``EPOCH``, lies about 350 um from the cluster by the
placement. The stage takes a ``buf_4`` from the logic cluster nearest that
pin and runs the 425.9 um to the OR gate from it, so ``net2541``, which
also enables ``clockgate$_11``, gains one load and 54.8 um and keeps
+2.947 ns. The same connection without the repeater was not laid out, so
the time that it saves is not measured.

The read gates of bit 3 lie about 215 um north of the point where its read
terms meet, and the register cluster about 240 um south of them. The long
wire of the change is therefore the ``moved`` flop's output (229.5 um,
+4.443 ns), while the read path gains one ``a21oi``, one inverter and 76.1
um of wire (227.0 um before, 303.1 um after). A later change that reads a
register bit from ``lane_regs`` can expect the same picture.

The top's bit 1 now leaves ``_06786_`` beside its register for
``spare_l08``, about 190 um away, and comes back, 407.0 um in all against
6.4 um before. Its +0.405 ns is the smallest slack of the change at either
level, so a later change on the top's response path has less than half a
nanosecond to spend there.

.. list-table:: Spares left after release 1.4
   :header-rows: 1

   * - kind
     - lane, of 1,290
     - top, of 526
   * - logic ``mux2``, ``nand2``, ``nor2``, ``xor2``
     - 140, 210, 210, 70
     - 56, 84, 83, 28
   * - logic ``inv``, ``a21oi``, ``buf_4``
     - 139, 69, 69
     - 55, 28, 28
   * - register-cluster flops and gates
     - 15 and 3
     - 8 and 2
   * - register-cluster ``mux2``, ``and2``, ``or2``, ``inv``
     - 15, 7, 7, 15
     - 8, 4, 4, 8

In the lane ``spare_rregs0`` keeps 19 of its 25 cells and the two logic
clusters used keep 15 and 16 of 17. At the top ``spare_l08`` keeps 14. The
comparison of the two DEF files finds 20 nets routed again in the lane, of
464 allowed, and 6 at the top, of 163. Sign-off of both levels (run
``record-4``) passed and counts the same nets, with no cell added, removed,
moved or resized. Its worst setup slacks at the slow corner, +0.318 ns in
the lane and +0.546 ns at the top, lie on paths that the change does not
touch.

Corrections to the spare plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change corrects the plan of release 1.3 in four places:

* A sticky bit takes a flop and three two-input gates (``and2``, ``mux2``
  and ``or2``) from the register cluster, an inverter for the gate's
  enable, and an ``a21oi`` with an inverter on the read, not a multiplexer.
  A strobe whose nearest pin lies more than 200 um from the cluster also
  takes a ``buf_4`` from a logic cluster as a repeater.
* Choose the logic cluster of a read stage by the way from the bit's merge
  through the cluster to the merge's next gate, not by its distance to the
  merge. By the cluster centres, ``spare_l31`` lies nearest the merge but
  adds about 120 um to that way, and ``spare_l32`` adds about 30 um. The
  first mapping took ``spare_l31`` and was redone.
* A read-only constant such as ``ID`` is a term of its read select, not a
  tie at a register. Make a 1 by ORing the select into the bit and a 0 by
  moving the select's pin onto a tie net. The spare inverter on a tie net
  is needed only for a constant that no select gates.
* Once a register cluster's gate is enabled from an inverter on a tie net,
  the timer takes the enable as a constant 1 and the gated clock as a plain
  clock, and the new flop's input is timed (+2.436 ns at the slow corner).
  The other three flops of that cluster are clocked from then on. They take
  clock power, and a later change can use them without touching the gate.

Area recovery of release 2.0
----------------------------

Release 2.0 rebuilds both levels from RTL with release 1.4's function and a
smaller lane. The kit's only flip-flops carry an asynchronous reset, so
synthesis maps every register to ``sg13g2_dfrbpq_1`` (49.0 um2) and the scan
step turns it into ``sg13g2_sdfrbpq_1`` (63.5 um2). In release 1.4 the
registers held about 63% of the lane's standard-cell area with scan, so the
recovery is made register by register: a register taken out saves about 69
um2 with its share of an enable gate, and no function, unit, register or
status bit of the specification is cut. ``LAGS`` stays 24 and the 16 SRAMs
stay as they are.

Basis and baseline
~~~~~~~~~~~~~~~~~~

Area is counted on the basis from which the outline is derived: the
synthesized standard-cell area plus 14.515 um2 for each register, the
difference between the scan flop and the plain flop. The lane's floorplan
script prints both terms. The baseline is the mainline RTL with the patches
of ECO 1 and ECO 2 folded in, synthesized with release 1.1's settings before
any change.

.. list-table:: Lane on the outline's basis, from the floorplan derivation of ``make views``
   :header-rows: 1

   * - 
     - cells
     - registers
     - synthesized area (um2)
     - scan growth (um2)
     - area with scan (um2)
   * - baseline
     - 36,676
     - 7,801
     - 677,208
     - 113,233
     - 790,441
   * - release 2.0
     - 33,760
     - 6,217
     - 583,965
     - 90,241
     - 674,206 (-14.7%)

The table by unit comes from ``python3 scripts/unit_size.py``, which keeps
every module of the RTL and so counts a little more than the flat builds.
Its totals are 793,581 um2 for the baseline and 678,465 um2 for release 2.0
(-14.5%) on the same basis.

.. list-table:: Lane by unit at ``LAGS`` = 24, area with scan, from ``python3 scripts/unit_size.py``
   :header-rows: 1

   * - unit
     - registers, baseline
     - registers, release 2.0
     - area, baseline (um2)
     - area, release 2.0 (um2)
   * - ``afe_capture``
     - 100
     - 64
     - 8,055
     - 5,121
   * - ``cdc_fifo``
     - 442
     - 442
     - 36,657
     - 36,954
   * - ``lane_framer``
     - 270
     - 198
     - 28,144
     - 22,728
   * - ``delay_line``
     - 2,524
     - 2,416
     - 208,924
     - 199,272
   * - ``lag_correlator``
     - 1,158
     - 659
     - 110,480
     - 75,876
   * - ``window_search``
     - 1,829
     - 1,049
     - 179,451
     - 121,957
   * - ``realign``
     - 146
     - 146
     - 24,092
     - 24,054
   * - ``tap_store``
     - 66
     - 66
     - 5,974
     - 5,976
   * - ``tone_equalizer``
     - 986
     - 912
     - 167,156
     - 162,154
   * - ``lane_regs``
     - 275
     - 260
     - 22,613
     - 21,579
   * - clock gates, reset synchronizers and glue
     - 5
     - 5
     - 2,034
     - 2,796
   * - lane
     - 7,801
     - 6,217
     - 793,581
     - 678,465

Changes
~~~~~~~

Each change keeps the lane's behaviour at its ports wherever the
specification fixes a cycle, a count or an order.

* ``lag_correlator`` (499 registers). The 24 result registers of 21 bits are
  gone. Lag l becomes final one accepted sample after lag l-1, which is the
  order in which the search takes them, so each lag is handed to the search
  in the cycle after it becomes final (``lag_valid``, ``lag_first``,
  ``lag_value``).
* ``window_search`` (780 registers). The search keeps 24 energies of 18 bits
  in place of 24 prefix sums of 24 bits, and makes exactly two passes with
  nine window comparators: prefixes of 8 to 16 lags while the lags arrive,
  and 17 to 24 lags over the stored energies after the last one. A stream
  starts again on lag 0, a stream without lag 0 is dropped, and
  ``run_start`` clears the search, because a stop can cut a correlation in
  its last 23 samples and the next run then completes the remaining lags on
  its own samples. The running maximum stays a one-cycle compare and select.
* ``tone_equalizer`` (74 registers). The tap store is read in the tone's
  transfer cycle from ``tone_index``, which removes one delay copy of the
  tone, the previous tone, the index, the epoch bit and the valid flag, and
  one cycle of tone latency (6 cycles). An earlier read would miss a tap
  write made between the read and the transfer. The tap word stays
  registered after the SRAM.
* ``delay_line`` (108 registers). The window queue's last words and valid
  flags are computed from each entry's first word, offset and the queue
  count, the write count equals the SRAM count plus the buffer count, and
  the stored newest word of the window lookup is computed.
* ``lane_framer`` (72 registers). Samples are selected from the word held
  for the delay line, the word index is the word count less one, the
  window's last word follows from the held start, and ``window_w`` always
  equalled ``timing_w``.
* ``afe_capture`` (36 registers). The four samples are packed in place in
  the word that the FIFO takes.
* ``lane_regs`` (15 registers). Bits 7:2 of ``cfg_error`` and bits 7:6 of
  the status word are never set, and a tap write's epoch is kept as one
  stale flag, compared with ``EPOCH`` in the decide cycle.

The write buffer's 40 words stay flip-flops. A latch array would need
instantiated latches and gates that the lane bench's clock watch counts as
unknown, and it would sit outside the scan chains. The FIFO's ``clk_smp``
words stay ungated: ``test_mode`` reaches the clear of every ``clk_smp``
register through the bypass of the ``clk_smp`` reset synchronizer and
synthesis times it to clk_core, so each ``clk_smp`` enable lies on a path
that the constraints make an exception and keeps its multiplexer. The
sentence of the specification that ``clk_smp`` is never gated stands.

Search timing
~~~~~~~~~~~~~

With ``corr_done`` at cycle E, the two passes end at E+30 and a counter
holds ``search_done`` to E+34, the cycle of release 1.4, so the search's
result reaches the framer about 28 cycles after the symbol's hand-over at
position 543 and the correlator clock stops as before. The lane bench's
clock watch finds the latest correlator clock rise while locked at sample
582 of a superframe, and at sample 1,149 in the superframe of the lock,
against the limits of 600 and 1,244.

Outline
~~~~~~~

The outline is derived again with release 1.1's rules: 52% utilization
after scan, 20 um channels and a 1.6:1 die, with the top region sized from
the top's own synthesis (7,072 cells, 213,304 um2 with scan, and eight
banks). The lane comes to 914.88 x 1,784.16 um (1,632,292 um2, against
1,851,677 um2 in release 1.4) and the die to 3,759.84 x 2,354.94 um
(8,854,079 um2, against 9,764,676 um2), within the specification's goals of
2,004,000 and 10,407,000 um2. The repairs of release 2.2 add 239 cells to the
lane's synthesis (33,999), and the same rules then give a lane of
917.76 x 1,791.72 um (1,644,369 um2) and a die of 3,771.36 x 2,358.72 um
(8,895,582 um2). The lane keeps its floorplan rules: the delay
line in the south-west corner with its pins to the north, the tap store
standing R270 on the east edge under the north edge, the AFE pins in the
south and the interface pins in the north, all placed by query. The trunk
plan is written again by the top's floorplan for the new die
(``doc/clock_plan.rst``), and the spare stage of release 1.3 runs on the
routed databases of both levels with its cluster kinds unchanged and the
counts following the logic area.
