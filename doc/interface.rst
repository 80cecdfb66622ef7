Kampot-STR interface specification
==================================

Kampot-STR is the receive timing block of a four-lane multimode-fiber DMT
modem. This document gives what you can see at the ports and registers of the
top level ``str_top`` and of the lane partition ``str_lane``, with every number
that a testbench needs. The implementation plan gives the floorplan,
clocking and budgets behind it.

Conventions
-----------

Every valid/ready interface transfers a word in a cycle in which both are high
at the rising clock edge. A sender never drops ``valid`` or changes the data
before the transfer. A receiver may hold ``ready`` low for any time. Complex
values are packed with the real part in the low half and the imaginary part in
the high half, both two's complement. All resets are active low, asserted
asynchronously and released synchronously inside each level.

Sample and symbol numbers
-------------------------

A symbol is 544 samples: a 32-sample cyclic prefix and 512 samples. The lane
counts samples from the moment it starts timing. Sample ``n`` of the lane's
stream is the ``n``-th sample taken from its AFE after the start (counting from
0). Symbol boundaries are the lane's own, and move only during acquisition.

The start is made on clk_core and the samples arrive on clk_smp, so sample 0
is fixed only within a few samples. The lane takes its stream from capture in
whole words of four samples, and capture keeps packing through a start. When
``afeN_valid`` paused with one to three samples of a word packed, those
samples, taken before the start, begin the new stream. Counted in samples
delivered by the AFE, sample 0 lies between 12 samples before and 48 samples
after the sample delivered in the cycle of the ``CTRL.run`` write.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 7.5 ns (40 ns in shift mode)
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 8.0 ns, asynchronous to clk_core (40 ns in shift mode)
   * - ``rst_core_n``
     - in
     - 1
     -
     - reset of the clk_core domain, shared with the FFT
   * - ``rst_smp_n``
     - in
     - 1
     -
     - reset of the clk_smp domain
   * - ``afeN_data``
     - in
     - 12
     - clk_smp
     - sample of lane N (N = 0 to 3), two's complement
   * - ``afeN_valid``
     - in
     - 1
     - clk_smp
     - ``afeN_data`` holds a sample this cycle
   * - ``fft_smp_data``
     - out
     - 48
     - clk_core
     - four window samples, sample ``4b+i`` of the window in bits ``12i+11:12i``
   * - ``fft_smp_valid``
     - out
     - 1
     - clk_core
     - beat valid
   * - ``fft_smp_ready``
     - in
     - 1
     - clk_core
     - the FFT takes the beat
   * - ``fft_tone_data``
     - in
     - 64
     - clk_core
     - two tones, complex 16-bit: bits 31:0 tone ``bitrev(2j)``, bits 63:32 tone ``bitrev(2j+1)``
   * - ``fft_tone_valid``
     - in
     - 1
     - clk_core
     - tone beat valid
   * - ``fft_tone_ready``
     - out
     - 1
     - clk_core
     - the block takes the tone beat
   * - ``dmp_data``
     - out
     - 64
     - clk_core
     - two equalized tones and a tag (see Demapper beats)
   * - ``dmp_valid``
     - out
     - 1
     - clk_core
     - beat valid
   * - ``dmp_ready``
     - in
     - 1
     - clk_core
     - the demapper takes the beat
   * - ``pkt_in_data``
     - in
     - 32
     - clk_core
     - configuration packet word
   * - ``pkt_in_valid``
     - in
     - 1
     - clk_core
     - word valid
   * - ``pkt_in_ready``
     - out
     - 1
     - clk_core
     - the block takes the word
   * - ``pkt_out_data``
     - out
     - 32
     - clk_core
     - response or status packet word
   * - ``pkt_out_valid``
     - out
     - 1
     - clk_core
     - word valid
   * - ``pkt_out_ready``
     - in
     - 1
     - clk_core
     - the host takes the word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 44
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 44
     -
     - scan chain outputs

``bitrev(m)`` reverses the eight bits of ``m``. Beat ``j`` (0 to 127) of a tone
window therefore holds one tone below 128 and one at or above 128.

Scan chains ``10L`` to ``10L+9`` belong to lane ``L``: chain ``10L`` is clocked by
clk_smp and the others by clk_core. Chains 40 to 43 belong to the top logic and
are clocked by clk_core. The chains are stitched after placement, so until then
each ``scan_out`` bit is driven low.

Lane ports
----------

The lane is hardened once and placed four times (``u_lane0`` to ``u_lane3``).
The top connects ``cfg_lane_index`` of each instance to a constant.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``, ``clk_smp``
     - in
     - 1
     - clocks; clk_core enters the lane's entry and correlator gates
   * - ``rst_core_n``, ``rst_smp_n``
     - in
     - 1
     - resets, as at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - chain 0 on clk_smp, chains 1 to 9 on clk_core
   * - ``afe_data``, ``afe_valid``
     - in
     - 12, 1
     - AFE sample on clk_smp
   * - ``win_request``
     - out
     - 1
     - a complete window waits to be sent
   * - ``win_grant``
     - in
     - 1
     - one-cycle pulse: the lane may send its oldest waiting window
   * - ``win_data``
     - out
     - 48
     - window beat, layout as ``fft_smp_data``
   * - ``win_valid``, ``win_ready``
     - out, in
     - 1
     - beat handshake
   * - ``win_last``
     - out
     - 1
     - beat 127 of the window
   * - ``win_overrun``
     - out
     - 1
     - with ``win_last``: some beat of this window was overwritten before it was sent
   * - ``tone_data``
     - in
     - 32
     - one tone in natural order, complex 16-bit
   * - ``tone_index``
     - in
     - 8
     - tone number ``k``
   * - ``tone_valid``, ``tone_ready``
     - in, out
     - 1
     - tone handshake
   * - ``eq_data``
     - out
     - 26
     - equalized tone, complex 13-bit (real in bits 12:0)
   * - ``eq_index``
     - out
     - 8
     - tone number ``k``
   * - ``eq_flags``
     - out
     - 2
     - bit 0: start epoch bit 0; bit 1: this tone saturated
   * - ``eq_valid``, ``eq_ready``
     - out, in
     - 1
     - equalized tone handshake
   * - ``cfg_lane_index``
     - in
     - 2
     - the lane's number, a constant
   * - ``cfg_lane_en``
     - in
     - 1
     - runs the lane's clock; low holds the lane in reset
   * - ``cfg_alive``
     - out
     - 1
     - the lane's clk_core logic is out of reset
   * - ``cfg_req``
     - in
     - 1
     - one-cycle pulse: an access (fields below) is valid
   * - ``cfg_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``cfg_tap``
     - in
     - 1
     - tap store (1) or lane register (0)
   * - ``cfg_addr``
     - in
     - 8
     - register address, or tone number for a tap access
   * - ``cfg_epoch``
     - in
     - 8
     - start epoch that a tap write was computed for
   * - ``cfg_wdata``
     - in
     - 64
     - write data (a register uses bits 31:0; a tap write holds W1 in bits 63:32 and W0 in bits 31:0)
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse: the access has finished
   * - ``cfg_error``
     - out
     - 8
     - with ``cfg_ack``: 0, or the error code of the response
   * - ``cfg_rdata``
     - out
     - 64
     - with ``cfg_ack``: read data, laid out as ``cfg_wdata``
   * - ``cfg_event``
     - out
     - 1
     - one-cycle pulse: the lane's status word has changed, high in the first cycle in which ``cfg_status`` shows the new word
   * - ``cfg_status``
     - out
     - 32
     - the lane's status word (see Status word)

The lane's clk_core logic is in reset while ``rst_core_n`` or ``cfg_lane_en`` is
low. When the top starts a lane, it raises ``cfg_lane_en`` first and keeps the
lane's ``rst_core_n`` low for at least 4 more clk_core cycles, so that the
lane's reset synchronizer releases on the running clock even when the lane's
clock was stopped at power-up. The top drives the lane's
``rst_core_n`` with its own ``rst_core_n`` and a per-lane reset register for
this.

At most one access is outstanding on the ``cfg_`` bus. The top raises
``cfg_req`` only while ``cfg_alive`` is high and no access is outstanding, and
the lane answers with exactly one ``cfg_ack``.

Clocks
------

clk_core and clk_smp are asynchronous. The clk_smp domain of each lane is
small (capture and the FIFO write side) and is never gated. Every other
register runs on clk_core, directly at the top or behind one of three kinds
of regional clock gate. Each gate is a latch-based gate cell that passes or
blocks whole cycles of clk_core. Its latch holds the enable while clk_core is
high, so the gated clock rises at a rising edge of clk_core exactly when the
enable was high in the cycle before that edge, and it never rises at any other
time. In particular a gated clock never rises at a falling edge of clk_core.
While ``scan_en`` is high every gate passes clk_core.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable
     - the gated clock rises at a clk_core edge
     - the gated clock does not rise at a clk_core edge
   * - lane entry gate, one per lane
     - all clk_core logic of the lane
     - ``cfg_lane_en`` (at the top, the lane's ``LANE_STATE`` bit L)
     - after every cycle with ``cfg_lane_en`` high
     - after every cycle with ``cfg_lane_en`` low, so from the cycle after
       ``LANE_STATE`` bit L falls until it rises again
   * - correlator gate, one per lane
     - correlator and window search
     - a lane register, set while a correlation or search needs the clock, and ``cfg_lane_en``
     - while acquiring, in every cycle. While locked, from 8 samples before each
       sync symbol until the search of that symbol has ended
     - while locked, from sample 700 of each superframe until 16 samples
       before the next sync symbol (from sample 1,244 in the superframe of the
       lock), and in every cycle after one with ``cfg_lane_en`` low
   * - reorder bank gate, one per lane
     - the lane's two banks and their read data registers
     - a top register, set while the lane has a window in flight
     - while a window of the lane is in flight (see below)
     - more than 6 cycles before the lane's next window and more than 5 cycles
       after its last one, as defined below

The correlator gate's samples are counted at ``afeN_data`` from the first
sample of the superframe's sync symbol. The correlation of a sync symbol ends
with its last lag sample (sample 511 + ``LAGS``, 534 for 24 lags), and the
search takes about 40 clk_core cycles more, fewer samples than cycles at
125 MS/s or with gaps in ``afeN_valid``. Together with the samples on their
way through capture and the FIFO, the clock stops before the AFE delivers
sample 600, and 700 leaves a margin of 100 samples. In the superframe of the
lock, the symbol after the lock symbol was already being correlated when the
lane locked, and its correlation and search run to completion one symbol
later (544 + 700 = 1,244). The 16 samples before the next sync symbol cover
the 8-sample lead of the enable and the samples on their way into the lane.
When timing stops, the correlator clock stops once the search in progress has
ended. It does not rise from the fourth clk_core cycle after the cycle in
which that search's result is due (its load cycle, whether or not the lane
takes the result), or from the tenth cycle after the ``cfg_req`` of the
``CTRL.run`` write that stopped timing, whichever is later. A correlation
that the stop cut short keeps the clock running, at every clk_core edge,
because the correlator still waits for the rest of its samples, until the
next start of timing completes or restarts it.

A window of lane L is in flight from its grant until the lane has read its
last tone from the banks. At the ports the grant comes at most 6 clk_core
cycles before the window's first beat appears at ``fft_smp_data``, not
counting cycles in which ``fft_smp_valid`` is high and ``fft_smp_ready`` low,
because the lane and the arbiter's output stage need 4 cycles to bring the
first beat out and the grant can follow the window before it while that
window's last beats still wait in the output stage. The banks are read out
before the window's last pair leaves ``dmp_``, and for a window whose tones
are dropped the arbiter releases the lane two cycles after the last tone beat
at ``fft_tone_``, and the gate's enable register and latch add one cycle. The
bank clock therefore stops at most 5 cycles after the later of the lane's
last beat at ``dmp_`` and its last tone beat at ``fft_tone_`` (the design takes
3), and does not rise again until at most 6 cycles before the next window of
the lane (the design takes 4).

No bank clock rises while ``rst_core_n`` is asserted, or in the two clk_core
cycles after its release, because the gate's enable register is cleared with
the top's logic and its reset synchronizer holds it for those two cycles.
While a cleared ``LANE_EN`` bit holds a lane in reset, the lane has no window
in flight, so its bank clock rises only within the 5 cycles after its last
beat given above.

Operation
---------

Normal operation of a lane:

1. The host sets the lane's bit of ``LANE_EN``. The lane's clock starts and its
   reset is released 4 cycles later. ``cfg_alive`` rises within 10 clk_core
   cycles of the write.
2. The host writes the lane's ``SEED``, ``SEARCH``, ``LOCK`` and ``SYNC``
   registers and the taps, then sets ``CTRL.run``.
3. The lane acquires timing (see Acquisition), sends a status packet with state
   ``locked``, and from then on sends one window to the FFT for every data
   symbol.
4. Tones come back from the FFT, are reordered, equalized with the lane's taps
   and leave at ``dmp_`` two tones per beat.
5. In each sync symbol the lane measures the channel's response again. When the
   window start moves, the lane rotates its taps, increments its start epoch and
   sends a status packet.

Sample path
~~~~~~~~~~~

``afe_capture`` registers ``afeN_data`` in each cycle in which ``afeN_valid`` is
high and packs four consecutive samples into one 48-bit word (the first sample
in bits 11:0). The word crosses to clk_core through an eight-word asynchronous
FIFO. The lane reads the FIFO as soon as it holds a word, so the samples reach
the correlator and the delay line at the sample rate.

The AFE delivers at most one sample a clk_smp cycle, on average no more than
125 MS/s. Capture and the FIFO write side accept a sample in every cycle while
out of reset. A full FIFO cannot occur at 125 MS/s, and if it occurs the lane
reports loss of timing.

Framing
~~~~~~~

The lane's framer divides its sample stream into symbols of 544 samples and
numbers them within a superframe of ``SYNC.period`` symbols. Symbol 0 of each
superframe is the sync symbol, the rest are data symbols. The sync symbol
carries the training sequence: sample ``n`` (0 to 511) of its core is
``A * b(n)``, where ``b(n)`` is +1 or -1 from the training PRBS.

Training PRBS
~~~~~~~~~~~~~

A 15-bit linear feedback shift register with the polynomial ``x^15 + x^14 + 1``
is loaded with ``SEED`` (a zero seed is replaced by 1) at the start of every
correlation. For each training sample it computes ``bit = r[14] ^ r[13]`` and
shifts ``r = {r[13:0], bit}``; ``b(n)`` is -1 when the bit of step ``n`` is 1 and
+1 when it is 0. The first step gives ``b(0)``.

Correlation
~~~~~~~~~~~

For a symbol that starts at sample ``m0``, the lane computes for each lag ``l``
from 0 to ``LAGS - 1``::

    c(l) = sum over n = 0 .. 511 of b(n) * x(m0 + n + l)

where ``x`` is the signed sample. ``c(l)`` is exact (21 bits signed). The
correlator runs only in symbols that the framer correlates (sync symbols, and
every symbol during acquisition) and its clock is gated off otherwise.

Energy window search
~~~~~~~~~~~~~~~~~~~~

Energies are formed from the 9 leading magnitude bits after a shift of
``SEARCH.shift`` (0 to 15) bits::

    e(l) = min(|c(l)| >> shift, 511) ^ 2        (18 bits)

For each prefix ``P`` from 8 to ``LAGS`` the best window and its start are::

    best(P)  = max over s = 0 .. LAGS - P of  sum over i = s .. s + P - 1 of e(i)
    start(P) = the lowest s that reaches best(P)

A window sum stays within 24 bits for up to 40 lags (40 x 511^2 = 10,444,840).
The total energy is ``total = best(LAGS)``. With ``SEARCH.threshold`` (``t``, 0 to
255) the lane selects::

    target = (total * t) >> 8
    P      = the smallest P with best(P) >= target
    s      = start(P)
    w      = s + P - 1

``w`` is the window start: the FFT window of a data symbol that starts at sample
``m0`` holds samples ``m0 + w`` to ``m0 + w + 511``. ``w`` is at most
``LAGS - 1``. The peak energy ``peak = max over l of e(l)`` is used for lock.

Acquisition
~~~~~~~~~~~

Setting ``CTRL.run`` starts timing: the lane empties its FIFO and pipelines,
sets its sample count to 0 and its symbol boundary at sample 0, and enters the
state ``acquiring``. While acquiring, the lane correlates every symbol and sends
no windows.

* After a symbol whose ``peak`` is at least ``LOCK.threshold``, the lane takes that
  symbol as the sync symbol, applies the search's ``P``, ``s`` and ``w``, and
  enters ``locked``. The next symbol is data symbol 1 of the superframe.
* After ``SYNC.period`` symbols in a row without such a peak, the lane delays
  its symbol boundary by ``LAGS`` samples (the next symbol starts ``544 + LAGS``
  samples after the last one) and tries again. After ``ceil(544 / LAGS)`` such
  moves every phase has been covered, and the lane goes on searching.

While locked, the lane correlates only symbol 0 of each superframe. If a sync
symbol's ``peak`` falls below ``LOCK.threshold`` the lane keeps its timing and
sets ``EVENTS.weak``. The search result of a weak sync symbol is not applied,
so ``P``, ``s``, ``w`` and the taps stay as they were. The search result of each sync symbol applies to the data
symbols that follow it.

Windows are sent for every data symbol while locked, from the first data
symbol after lock. The window's beat ``b`` holds window samples ``4b`` to
``4b+3``.

Loss of timing
~~~~~~~~~~~~~~

The lane loses timing when its FIFO overflows, or when a reset of the clk_smp
domain alone empties its FIFO. It then drops the symbol in progress, sends no
further windows (a window already granted is completed, all 128 beats), clears
``CTRL.run``, sets the state to ``idle`` and ``EVENTS.loss``, and raises
``cfg_event``. The host restarts timing by setting ``CTRL.run`` again.

The lane drops its waiting windows in the cycle after a loss of timing, or in
the third cycle after the ``cfg_req`` of a write to ``CTRL.run``.
``win_request`` is low from that cycle on, and a grant in that cycle or
earlier still gets its whole window.

Window overrun
~~~~~~~~~~~~~~

The delay line holds the last 1,024 samples. A window must be sent before its
samples are overwritten, which gives the FFT about 512 samples of stall after the
window's last sample. If any beat is overwritten before it is sent, the lane
still sends all 128 beats, raises ``win_overrun`` with the last beat, and sets
``EVENTS.overrun``. The top drops the tones of that window.

Complete windows wait in a queue of eight. When a window completes while the
queue is full, the oldest window leaves the queue. Its samples are overwritten
by then, so the lane owes it and sends it in its turn, ahead of the queue, as
an overrun window. The lane owes at most 255 windows. A window that leaves
the queue while 255 are owed is not sent, and only ``EVENTS.overrun`` shows
it.

Realignment and the start epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lock sets the window start without a rotation and without a change of
epoch, at the first lock and at every lock after a stop or a loss of timing.
Taps keep their values through a stop or a loss of timing, and a write of 1
to ``CTRL.run`` drops any rotation that has not begun, so taps that the host
writes before it sets ``CTRL.run`` apply unchanged at lock, unless a rotation
of a change kept at the stop or loss (see below) runs after they are written.
The host rewrites them for the reported ``w`` if needed.

While locked, when the window start changes from ``w_old`` to ``w_new``
(``D = w_new - w_old``), the lane rotates every tap after the last tone of the
last window sent with ``w_old`` has been equalized and before the first tone
of a window sent with ``w_new`` is equalized (``tone_ready`` is held low
meanwhile). The first access of the rotation increments ``EPOCH`` and sets
``EVENTS.moved``, both at the end of that access's cycle (the step cycle).
While the rotation runs, every tap write is rejected with error 0x03. After
the last access the status word shows the new epoch with the ``P``, ``s`` and
``w`` that the rotation aligned the taps to, and ``cfg_event`` is raised. A
tap write whose epoch differs from ``EPOCH`` is rejected with error 0x02. A
stale write during a rotation gets 0x03, which takes precedence.

The lane decides a start change at sample 448 of the first data symbol after
the sync symbol, where it fixes that symbol's window. A start change that is
decided while a rotation is still pending is merged
into it, so the lane makes one rotation, one step of ``EPOCH`` and one set of
``EVENTS.moved`` for both, with the taps rotated by the sum of both changes
and the later change's ``P``, ``s`` and ``w`` reported. Windows sent with the
first change's start while the rotation is pending are equalized with the
taps as they stood before the rotation. A change decided while a rotation
runs waits for a rotation of its own, and the running rotation is still
reported with its own epoch, ``P``, ``s`` and ``w``.

When timing stops (a write of 0 to ``CTRL.run``) or is lost while a change
waits for its rotation, the lane keeps the change only if a window with the
new start is sent whole without ``win_overrun``, before the stop or as the
granted window that the lane completes after it. A kept change is rotated
once the tones of the older windows have been equalized, and is reported as
above although the lane is idle. A change that no such window uses is
dropped: ``EPOCH``, ``EVENTS.moved``, the taps and the status word's epoch,
``P``, ``s`` and ``w`` stay as they were, and ``tone_ready`` is no longer held
for it. A merged change counts as one change with the later start.

A write of 1 to ``CTRL.run`` drops a change whose rotation has not begun,
kept or not, and the tones still returning from the run before are equalized
with the taps as they stand. A rotation that is running at that moment cannot
stop half-way, so it runs to its end and is reported as above. It takes fewer
cycles than one symbol, so it ends before the lane can lock again.

For tone ``k`` with ``a = (k * D) mod 512`` and ``a1 = ((k - 1) * D) mod 512``, each
tap ``W = Wr + j Wi`` is multiplied by ``exp(-j 2 pi a / 512)`` (W0) or
``exp(-j 2 pi a1 / 512)`` (W1)::

    C(a) = round(32767 * cos(2 pi a / 512))
    S(a) = round(32767 * sin(2 pi a / 512))
    Wr' = sat16((Wr * C(a) + Wi * S(a) + 2^14) >> 15)
    Wi' = sat16((Wi * C(a) - Wr * S(a) + 2^14) >> 15)

``round`` rounds half away from zero, ``>>`` is an arithmetic shift and ``sat16``
limits to -32768 .. 32767. A tap's complex magnitude must not exceed 32767.
Each rotation adds at most about one LSB of rounding error to each part, so
the host must rewrite all taps after at most 16 realignments.
``EVENTS.moved`` shows that a realignment has happened since the host last
cleared it, so you can count realignments against this limit without polling
``EPOCH``.

Equalizer
~~~~~~~~~

For each symbol's tones ``Y(k)`` (``k`` = 0 to 255, natural order, ``Y(-1) = 0``)::

    Zr = W0r*Yr - W0i*Yi + W1r*Ypr - W1i*Ypi
    Zi = W0r*Yi + W0i*Yr + W1r*Ypi + W1i*Ypr
    Z  = sat13((Z + 2^17) >> 18)            for each part

where ``Yp = Y(k - 1)`` and ``sat13`` limits to -4096 .. 4095. ``eq_flags[1]`` is
set when either part saturated. The equalizer takes one tone a cycle, and a
tone leaves ``eq_data`` at most 8 clk_core cycles after its ``tone_`` transfer
when ``eq_ready`` is high. The taps used are those in the tap store when the
tone's read is made; a tap write and a tone of the same ``k`` in the same cycle
may give either the old or the new tap (the order is free).

Top operation
~~~~~~~~~~~~~

FFT arbitration
^^^^^^^^^^^^^^^

The arbiter grants the FFT to one lane for a whole 128-beat window, oldest
request first; requests that rise in the same cycle are served in lane order.
A new grant follows the last beat of the window before. The arbiter records the
lane and the overrun flag of every window in a queue, in send order, at the
window's last beat. The FFT returns one 128-beat tone window for each sample
window, in the same order, and never returns a window's first tone before it
has taken that window's last sample. The arbiter has at most eight windows
out whose tones have not all returned, the one being sent included, so the FFT
never holds more than eight. A lane's second waiting window counts as
a new request from the cycle after its granted window ends.

Reorder
^^^^^^^

Each lane has two banks of 256 x 32 bits. Bank 0 holds tones 0 to 127 and
bank 1 tones 128 to 255, each in two halves used alternately by symbol. Tone
beats of a window are written on port A; the lane then reads the tones on port
B in natural order, one per cycle while ``tone_ready`` is high. A half is
written only after the lane has read all of it, so the ports never meet on one
address. ``fft_tone_ready`` is low when the next window's lane has no free half.
Tones of an overrun window, and of a lane that is disabled or being disabled,
are accepted and discarded.

Demapper beats
^^^^^^^^^^^^^^

``tone_merge`` pairs tones ``2p`` and ``2p + 1`` of one lane and sends them in one
beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - tone ``2p``, complex 13-bit (real in 12:0)
   * - 51:26
     - tone ``2p + 1``
   * - 53:52
     - flags: bit 52 the epoch bit 0 of tone ``2p``, bit 53 the OR of both saturation flags
   * - 54
     - first pair (``p`` = 0)
   * - 61:55
     - pair number ``p``
   * - 63:62
     - lane

Beats of different lanes are interleaved beat by beat in round-robin order
among lanes that have a pair ready. Beats of one lane keep their tone order.
After ``dmp_ready`` has been low, the beats already in the merge's output and
skid registers (at most two, picked before the stall) leave first, and the
round robin applies from the next beat.

Configuration packets
^^^^^^^^^^^^^^^^^^^^^

A request is a header word followed by its payload words on ``pkt_in``. The
header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - operation: 0x1 write register, 0x2 read register, 0x3 write tap, 0x4 read tap
   * - 27:26
     - lane
   * - 25
     - 1: top register (the lane field is ignored)
   * - 24:16
     - 0
   * - 15:8
     - register address, or tone ``k``
   * - 7:0
     - start epoch (tap writes), else 0

Payload: a register write carries one word; a tap write carries two, W0 then
W1. Reads and unknown operations carry none. The block answers every request
with exactly one response on ``pkt_out``, in request order, and takes the next
request only after the response has been sent. The response header has the
request's lane, top bit and address, and in bits 31:28:

.. list-table::
   :header-rows: 1

   * - code
     - response
     - payload
   * - 0x8
     - write acknowledged
     - none
   * - 0x9
     - read data
     - one word (register) or two, W0 then W1 (tap)
   * - 0xA
     - error, code in bits 7:0
     - none
   * - 0xC
     - status of a lane (not a response), epoch in bits 7:0
     - the lane's status word

Error codes: 0x01 unknown operation or address, or write to a read-only
register; 0x02 tap write with a stale epoch; 0x03 tap write during a
rotation; 0x04 lane disabled or in reset. An access to a lane whose
``LANE_EN`` bit is low, whose disable is in progress, or whose ``cfg_alive`` is
low is answered by the top with error 0x04. An unknown operation is answered
with error 0x01 whatever the state of its lane, and unused register bits read
as 0.

The block takes the next request only after the last word of the response
has left ``pkt_out``, and then without delay: a header that is already
waiting on ``pkt_in`` is taken at most 3 clk_core cycles after the cycle in
which the response's last word left, and a header that arrives later is taken
at most 3 cycles after it arrives. Status packets on ``pkt_out`` never delay
it. The design takes a waiting header at the second rising edge after the
response's last word has left, one edge to return the request decoder to its
header state and one to raise ``pkt_in_ready``, and a later header in the
cycle in which it arrives, so the bound leaves one cycle of margin.

A status packet has the header ``{0xC, lane, 0, 9'b0, 8'h00, epoch}``, and a
response's bits 7:0 are 0 unless it is an error.

A status packet is sent whenever a lane raises ``cfg_event``. If a lane's
status packet is still waiting when it raises another event, the waiting one is
replaced with the new status word. A packet waits until the decoder starts to
send it, and from then on it goes out as it stands, so up to two older status
words of other lanes can go out before the replacements. Status packets go out between packets only,
and their order against responses is free.

Top registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x5354_0102
     - block identifier; bits 7:0 count functional revisions
   * - 0x01
     - ``LANE_EN``
     - RW
     - 0
     - bits 3:0: requested enable of each lane
   * - 0x02
     - ``LANE_STATE``
     - RO
     - 0
     - bits 3:0: lane clock running; bits 7:4: ``cfg_alive`` of each lane
   * - 0x03
     - ``DROPPED``
     - RO
     - 0
     - bits 8L+7:8L: windows of lane L whose tones were dropped, modulo 256, each counted when its first tone beat is taken at ``fft_tone_``

Releases 1.0 and 1.1 read ``ID`` as 0x5354_0100. Release 1.2 added the lane's
``PEAK`` register, and releases 1.2 and 1.3 read 0x5354_0101. Release 1.4
added ``EVENTS.moved`` and reads 0x5354_0102.

Clearing a ``LANE_EN`` bit stops the lane gracefully: the arbiter makes no new
grant to the lane after its current window; tones of the lane's windows that
have not started to return from the FFT are dropped; a symbol whose tones have
started to return is delivered whole through the equalizer and ``dmp_``. Only
then is the lane's clock stopped and its reset asserted, and ``LANE_STATE``
bit L falls. Setting the bit again restarts the lane from reset, once a stop in
progress has finished and ``cfg_alive`` has been seen low.

``LANE_STATE`` bits L and 4+L fall together at most 4 clk_core cycles after
the latest of these events:

* the last word of the response to the ``LANE_EN`` write that cleared bit L
  has left ``pkt_out``,
* the lane's last beat has been taken at ``dmp_`` (lane field L),
* the last tone beat of the lane's last window sent to the FFT has been taken
  at ``fft_tone_``, whether its tones are delivered or dropped.

A read of ``LANE_STATE`` whose header is taken 4 or more cycles after the
latest event therefore shows the lane stopped. The design stops the lane's
clock one cycle after the last ``dmp_`` beat, because the merge reports the
lane idle as soon as its last beat has left the output register, and two
cycles after the last tone beat, which needs one cycle in the tone port
register and one to leave the arbiter's window queue. The response's last word
leaves at least one cycle after the stop request is registered. The bound
leaves two cycles of margin over the slowest of these.

Lane registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run``: a write of 1 starts timing; cleared by the lane on loss of timing. A write of 0 stops timing at once.
   * - 0x01
     - ``SEED``
     - RW
     - 0x0001
     - bits 14:0: training PRBS seed
   * - 0x02
     - ``SEARCH``
     - RW
     - 0x0000_C000
     - bits 3:0 ``shift``; bits 15:8 ``threshold``
   * - 0x03
     - ``LOCK``
     - RW
     - 0x0000_1000
     - bits 17:0 ``threshold`` on the peak energy
   * - 0x04
     - ``SYNC``
     - RW
     - 0x10
     - bits 7:0 ``period``: symbols per superframe, 2 to 255
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - the status word
   * - 0x06
     - ``EVENTS``
     - RW1C
     - 0
     - bit 0 ``loss``, bit 1 ``overrun``, bit 2 ``weak``, bit 3 ``moved``; sticky, a write of 1 clears
   * - 0x07
     - ``EPOCH``
     - RO
     - 0
     - bits 7:0: start epoch
   * - 0x08
     - ``PEAK``
     - RO
     - 0
     - bits 17:0: ``peak`` of the last search result that the lane took

Addresses 0x09 and above are unknown and answered with error 0x01, as is a
write to a read-only register.

``PEAK`` is loaded with ``peak`` each time the lane takes a search result:
every symbol while acquiring, and each sync symbol while locked, weak ones
included. A result that the lane does not take leaves ``PEAK`` as it is: that
of the symbol after a lock symbol, whose correlation was already running when
the lane locked (see Clocks), and that of a search that ends while timing is
stopped, in the cycle of a loss of timing, or too late for a write to
``CTRL.run`` (see Requests that meet). ``PEAK`` keeps its value over a loss
of timing and a new ``CTRL.run``, and is cleared only with the lane's
clk_core logic, by ``rst_core_n`` or a cleared ``LANE_EN`` bit. Releases 1.0
and 1.1 have no ``PEAK`` and answer an access to 0x08 with error 0x01.

``EVENTS.moved`` is set at each realignment, in the step cycle in which
``EPOCH`` is incremented (see Realignment and the start epoch). A lock sets
no start change and leaves it as it is. Like the other ``EVENTS`` bits it
keeps its value over a loss of timing and a new ``CTRL.run``, is cleared by a
write of 1 to bit 3, and is cleared with the lane's clk_core logic, by
``rst_core_n`` or a cleared ``LANE_EN`` bit. It raises no ``cfg_event`` of its
own, because the status word changes after the rotation and that change
raises one. No realignment can start before the lane has locked, so the bit
reads 0 in every access after a reset until the next realignment. Releases
1.0 to 1.3 read bit 3 as 0.

The load and the lane's status word are in a fixed relation at a lock. The
load cycle is the cycle at whose end ``PEAK`` takes the new value. For the lock
symbol, the status word shows the locked state and ``cfg_event`` is high two
cycles after the load cycle. To use the peak as a threshold, read ``PEAK``
once lock is reported, at any time before the next sync symbol's result, and
set ``LOCK.threshold`` to a fraction of it.

Status word
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - start epoch
   * - 23:22
     - state: 0 idle, 1 acquiring, 2 locked
   * - 21:16
     - prefix ``P``
   * - 15:8
     - window start ``w``
   * - 7:6
     - 0
   * - 5:0
     - start ``s``

``P``, ``s`` and ``w`` read 0 until the first lock. A lock loads them. While
the lane is locked and no start change waits or rotates, they follow each
search result that the lane applies, so a sync symbol that changes ``P`` and
``s`` but not ``w`` shows at once. A start change leaves the epoch, ``P``,
``s`` and ``w`` as they are until the last access of its rotation. That access
loads the rotation's epoch, ``P``, ``s`` and ``w``, also when a further change
is already pending or timing has stopped, and a dropped change is never shown
(see Realignment and the start epoch). After a stop or a loss of timing the
fields otherwise keep their values until the next lock.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - tap store
     - equalizer read, rotation, host write or read
     - rotation runs only while no tone is taken; the equalizer has priority over the host; a host write lands in the next free cycle and is acknowledged then. A tone read in the same cycle as a host write of the same ``k`` gets either tap (order free).
   * - delay line SRAM
     - write buffer, window reads
     - window reads have priority while the window's next beat can be taken and the write buffer holds fewer than 36 of its 40 words; any other cycle goes to a write, so the write buffer never fills.
   * - reorder bank
     - FFT writes (port A), lane reads (port B)
     - never on one address: a half is written only after it has been read out.
   * - ``cfg_`` bus
     - one packet at a time
     - serialized by the top; at most one access outstanding.
   * - ``PEAK``
     - load at the end of a search, host read, host write to ``CTRL.run``
     - a read whose ``cfg_req`` comes before the load cycle returns the previous peak, and one whose ``cfg_req`` comes in the load cycle or later returns the new peak. At a lock, a read with ``cfg_req`` three or more cycles before the lane's ``cfg_event`` for the lock therefore returns the previous peak, and one with ``cfg_req`` two cycles before it or later returns the lock symbol's peak. A write of 0 or 1 to ``CTRL.run`` ends the run in progress. Of that run, the lane takes a result whose search ends in the cycle after the write's ``cfg_req`` or earlier, and loads ``PEAK`` in that cycle. It takes no result whose search ends two or more cycles after the ``cfg_req``. When the write takes a lock symbol's result (``cfg_req`` in the cycle before the load cycle), the status word shows the locked state with the result's ``P``, ``s`` and ``w``, then the state that the write sets (idle, or acquiring for a write of 1), and each change raises ``cfg_event``. The order is fixed, for a restart as for a stop.
   * - ``EVENTS.moved`` and ``EPOCH``
     - set and step at a realignment, host read, host write of 1 to bit 3, reset
     - both change at the end of the step cycle. A read whose ``cfg_req`` comes before the step cycle returns the previous epoch and ``moved`` as it was, and one whose ``cfg_req`` comes in the step cycle or later returns the new epoch and ``moved`` set. A write to ``EVENTS`` acts at the end of the cycle after its ``cfg_req``. A clear that acts in the step cycle (``cfg_req`` one cycle before it) meets the set, and the bit stays set, as for bits 0 to 2. An earlier clear is followed by the set, and one with ``cfg_req`` in the step cycle or later clears the bit. A set in the cycle in which a reset ends cannot happen, because a realignment needs a lock first and ``CTRL.run`` is 0 after a reset. A write to ``EVENTS`` whose ``cfg_req`` comes in the cycle in which ``cfg_lane_en`` falls, or in one of the two cycles before, meets the reset, and the reset wins, so the lane returns with ``EVENTS`` at 0, and no ``cfg_ack`` for that write comes after ``cfg_lane_en`` has fallen.
   * - ``pkt_out``
     - responses, status packets
     - whole packets; the order of a status packet against a response is free.
   * - FFT sample bus
     - four lanes
     - oldest request first, lane order on a tie, one whole window per grant.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_core_n``
     - 16 clk_smp cycles (128 ns) and 16 clk_core cycles
     - resets all clk_core logic of the top and the lanes, and the FFT beyond the block. Each lane's FIFO write side and capture are cleared through a synchronizer. Lanes return disabled.
   * - ``rst_smp_n``
     - 16 clk_smp cycles (128 ns) and 16 clk_core cycles
     - resets capture and the FIFO write side. The reset is crossed to clk_core as a level and there empties the FIFO read side; a lane with ``run`` set loses timing. Registers, taps and the top are kept.
   * - ``LANE_EN`` bit low
     - until ``LANE_STATE`` shows the lane stopped
     - holds the lane's clk_core logic in reset, and its capture and FIFO write side through a synchronizer.

No port accepts a transfer while the logic behind it is in reset: ``pkt_in_ready``,
``fft_tone_ready`` and ``fft_smp_valid`` are low while rst_core_n is asserted and
for the synchronizer's two cycles after, ``tone_ready``, ``win_request``,
``cfg_alive``, ``win_valid``, ``eq_valid``, ``cfg_ack`` and ``cfg_event`` are low
while the lane is in reset (cleared asynchronously, so they stay low without a
clock), and capture ignores
``afe_valid`` while the clk_smp domain is in reset. A reset of one domain is
seen in the other only as a synchronized level, used as a synchronous clear, so
no running register of the other domain changes asynchronously.
