Run eco-2: the metal-only ECO 2 of release 1.4
==============================================

Release 1.4 adds ``EVENTS.moved`` (bit 3 of lane register 0x06) and raises
the top's ``ID`` to 0x5354_0102, in metal and vias alone, on release 1.3's
routed databases of both levels. The change is an RTL, model and bench patch
in ``eco/eco2/`` and a stage of each level (``flow/str_lane/eco2.tcl``,
``flow/str_top/eco2.tcl``) that rewires existing nets and release 1.3's
spare cells. The implementation plan (Spare cells, The metal-only change of
release 1.4) gives the mapping and what it tells a later change. This record
gives the runs.

Tapped nets
-----------

The stage finds every net by query in release 1.3's netlist and stops if a
net is missing or would drive more than 8 loads. All of them existed, so no
select had to be decoded again (finding ME-2).

.. list-table::
   :header-rows: 1

   * - level
     - signal
     - net
     - how it is found
     - fanout before and after
   * - lane
     - set strobe, the enable of the ``EPOCH`` increment
     - ``net2541``
     - the enable of the gate above ``u_regs.epoch[0]``
     - 5, 6
   * - lane
     - ``EVENTS`` write strobe
     - ``_18062_``
     - beside ``request_data[0]`` in bit 0's next state, the same for bit 1
     - 3, 4
   * - lane
     - written data bit 3
     - ``net6224``
     - the data input of ``search_shift[3]``, a copy of ``request_data[3]``
     - 6, 7
   * - lane
     - read select of 0x06
     - ``_18061_``
     - the partner of each ``EVENTS`` bit in its read term
     - 4, 5
   * - lane
     - bit 3 of the register value
     - ``_24459_``
     - where the read terms of bit 3 meet (even inversions)
     - 1, 1 (its load moves behind the new read stage)
   * - top
     - ID read strobe
     - ``eco1_net_7``
     - the input of the OR gate ahead of ``response_word0[0]`` that neither
       holds the register nor reaches bit 1, decoded from all eight address
       bits
     - 1, 1

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - level
     - function
     - spares
   * - lane
     - ``moved`` flop, its clear, hold and set
     - ``spare_rregs0_ff0``, ``spare_rregs0_and0`` (write strobe and data
       bit 3), ``spare_rregs0_mux0`` (the flop, or 0 on a clear),
       ``spare_rregs0_or1`` (the set wins)
   * - lane
     - the register cluster's gate enabled
     - ``spare_rregs0_inv0`` on its tied input drives ``spare_rregs0_gate``'s
       enable, which came from the first spare flop
   * - lane
     - repeater of the set strobe
     - ``spare_l45_buf0`` (``sg13g2_buf_4``), since the strobe's nearest pin
       lies more than 200 um from the cluster
   * - lane
     - read stage on bit 3
     - ``spare_l32_aoi0`` and ``spare_l32_inv1``
   * - top
     - bit 1 raised on an ID read
     - ``spare_l08_nor1`` and ``spare_l08_inv0``
   * - top
     - bit 0's ID term to 0
     - the tie-low net ``spare_l08_low1``, which the NOR left

``make eco2-figures`` counts 9 of 1,290 spares used in the lane (the
cluster's clock gate among them, since its enable moved) and 3 of 526 at the
top (the tie cell among them, since its net gained a load). Release 1.3's
spare report, run again on the new layouts, passed on both levels with the
used spares listed as connected and every other spare input still tied.

New and changed nets
--------------------

From ``make eco2-figures`` on the final layouts, with the hand-off
parasitics, setup at the slow corner and hold at the fast corner, in mode
``func`` (the project's own timing, not sign-off's):

.. list-table::
   :header-rows: 1

   * - level
     - net
     - driver
     - length before / after (um)
     - setup / hold (ns)
   * - lane
     - ``eco2_epoch_step``
     - ``spare_l45_buf0``
     - new / 425.9
     - +3.175 / +0.635
   * - lane
     - ``net2541`` (set strobe)
     - ``rebuffer2541``
     - 541.7 / 596.5
     - +2.947 / +0.553
   * - lane
     - ``eco2_moved_next`` (the flop's input)
     - ``spare_rregs0_or1``
     - new / 49.6
     - +2.436 / +0.393
   * - lane
     - ``spare_rregs0_chain1`` (the flop's output)
     - ``spare_rregs0_ff0``
     - 34.6 / 229.5
     - +4.443 / +0.248
   * - lane
     - ``_24459_`` (bit 3's merge)
     - ``_52343_``
     - 227.0 / 156.7
     - +1.889 / +0.738
   * - lane
     - ``eco2_read_bit3`` (into bit 3's next read gate)
     - ``spare_l32_inv1``
     - new / 114.1
     - +1.771 / +0.662
   * - top
     - ``_02642_`` (bit 1's read value)
     - ``_06786_``
     - 6.4 / 161.2
     - +0.405 / +0.451
   * - top
     - ``eco2_id_bit1`` (into ``response_word0[1]``)
     - ``spare_l08_inv0``
     - new / 208.2
     - +0.405 / +0.451

The long lane wires are the set strobe's repeater output and the ``moved``
flop's output, as finding ME-1 asks. The read path of bit 3 runs 303 um from
its merge to its next gate, against 227 um before. The first mapping took
the read stage from ``spare_l31``, the logic cluster nearest the merge, and
lengthened that path to 367 um; the stage now takes the cluster with the
shortest way from the merge through the cluster to the next gate. At the top
the nearest logic cluster lies 160 um from bit 1's last gate, so the ID bit
1 path gains about 400 um of wire (6.4 um before, 161.2, 37.6 and 208.2 um
after); sign-off times it at +0.550 ns, the top's
second worst endpoint after +0.546 ns.

The router moved two other lane nets (``_07275_``, ``_07286_``), with the
same lengths, and none at the top. By layer, the lane gained 482 um on
Metal2 and 507 um on Metal3 and lost 217 um on Metal5, with 11 more Via1 and
25 more Via2. No cell, fill or power shape changed at either level
(``scripts/eco_layers.py``), and ``make eco2-scan-order`` found every chain
of release 1.3 in the same order and length. ``make eco2-picture`` draws
the lane's used register cluster and its new wires (``runs/eco2_lane.png``).

.. image:: eco2_lane.png
   :width: 320

Sign-off record
---------------

``signoff run signoff/str_lane_eco2.toml --record`` and then the top's, on
the working tree of the stage's commit, wrote the ``str_*_eco2`` rows of
``runs/signoff.csv`` (run ``record-4``)::

   SIGNOFF PASS str_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS str_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The lock check passed at both levels. The frozen check kept ports, pins, pin
order, outline, base layers, clock tree and the power-only layers (TopMetal1
and TopVia1 in the lane, TopMetal2 and TopVia2 at the top) against release
1.3's DEF with 0 changes, and gave cells added, removed, moved and resized 0
and 20 nets routed again in the lane (464 allowed) and 6 at the top (163
allowed).

The lane's worst setup path (``u_search.search_peak[0]`` to
``u_framer.symbol_position[9]``) is the same as release 1.3's and lost
1.7 ps: the launching flop's output carries 0.3 fF more, from a new wire
beside it, and no net of the path was routed again. The top's worst path
lost 1.2 ps, whose cause was not traced. Every other sign-off figure of release 1.3 is
unchanged or within a few ps; power rose by 0.03 mW in the lane and 0.15 mW
at the top, since the register cluster's gate is now open and its four flops
clock every cycle.

Release run
-----------

From a clean clone of commit 19665fb beside the locked limits, with
``build/`` linked to an empty folder on 24 December, ``make signoff`` rebuilt
release 1.1's layouts, applied ECO 1, added the spares, applied ECO 2 to
both levels, signed off both ECO 2 configurations under ``--release`` and
ran every project check (run ``release-1.4``). It printed::

   SIGNOFF PASS str_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS str_top_eco2: 32 passed; not applicable: rebuilt, faults
   eco2 signoff scripts: PASS: release 1.3's checks, eco2-scan-order, eco2-reset-pins, eco2-figures
   equiv: PASS, str_lane netlist equals the RTL
   equiv: PASS, str_top netlist equals the RTL
   eco2 bench faults: PASS, both benches pass on the patched RTL and fail on the unpatched and swapped copies
   SIGNOFF RUN: layouts PASS, str_lane_eco2 PASS, str_top_eco2 PASS, project checks PASS, 60 minutes

Sign-off's lock check passed at both levels, and the record check found
every main figure within the bars of ``record-4``. Two earlier release
attempts of the same day were stopped: the first because the lane's proof
read its register file by a relative path from its own folder, the second
because a clean build had not synthesized the patched RTL that sign-off
takes as ``files.synth``. Both were fixed in the make files before the run
above.

Release 1.3's checks on the new layouts gave: clk_core 4.128 / 0.288 ns
insertion and skew over all registers, clk_smp 1.538 / 0.030 ns, trunk
spread 0.192 ns, gates +3.2% to +6.3% of plan, flat timing +0.085 ns setup
and +0.041 ns hold, the top views within 0.001 ns of flat timing at every
reset pin and 84 ps apart at ``pkt_out_data[5]``, where a port budget's
reference register differs, scan shift through 44 chains and 33,901
registers, and both levels' routed utilization as in release 1.3.

Before and after
----------------

Generated by scripts/compare_runs.py from the report.json of the release
runs ``release-1.3`` and ``release-1.4``.

.. list-table:: str_lane: release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (release-1.3)
     - release 1.4 (release-1.4)
   * - worst setup slack, both modes and corners (ns)
     - +0.320
     - +0.318
   * - worst hold slack, both modes and corners (ns)
     - +0.059
     - +0.059
   * - setup slack, func, slow (ns)
     - +0.320
     - +0.318
   * - setup slack, func, typical (ns)
     - +2.168
     - +2.168
   * - setup slack, func, fast (ns)
     - +2.595
     - +2.595
   * - setup slack, shift, slow (ns)
     - +0.321
     - +0.321
   * - setup slack, shift, typical (ns)
     - +1.572
     - +1.572
   * - setup slack, shift, fast (ns)
     - +2.259
     - +2.259
   * - hold slack, func, slow (ns)
     - +0.264
     - +0.264
   * - hold slack, func, typical (ns)
     - +0.135
     - +0.135
   * - hold slack, func, fast (ns)
     - +0.059
     - +0.059
   * - hold slack, shift, slow (ns)
     - +0.378
     - +0.378
   * - hold slack, shift, typical (ns)
     - +0.213
     - +0.213
   * - hold slack, shift, fast (ns)
     - +0.101
     - +0.101
   * - clock latency at the slow corner (ns)
     - 1.835
     - 1.835
   * - clock skew (ns)
     - 0.190
     - 0.190
   * - power (mW)
     - 33.01
     - 33.04
   * - die area (um2)
     - 1,851,677
     - 1,851,677
   * - cell area (um2)
     - 886,169
     - 886,169
   * - cells after synthesis
     - 36,564
     - 36,676
   * - registers
     - 7,800
     - 7,801
   * - placed cells
     - 47,113
     - 47,113
   * - wire length (um)
     - 2,218,229
     - 2,219,021
   * - static IR drop (%)
     - 0.046
     - 0.046
   * - mutants caught, all (%)
     - 90
     - 90
   * - mutants caught, control (%)
     - 85
     - 85
   * - cells added
     - 1,290
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 353
     - 20

.. list-table:: str_top: release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (release-1.3)
     - release 1.4 (release-1.4)
   * - worst setup slack, both modes and corners (ns)
     - +0.548
     - +0.546
   * - worst hold slack, both modes and corners (ns)
     - +0.081
     - +0.081
   * - setup slack, func, slow (ns)
     - +0.548
     - +0.546
   * - setup slack, func, typical (ns)
     - +1.411
     - +1.411
   * - setup slack, func, fast (ns)
     - +1.746
     - +1.746
   * - setup slack, shift, slow (ns)
     - +0.975
     - +0.975
   * - setup slack, shift, typical (ns)
     - +3.434
     - +3.434
   * - setup slack, shift, fast (ns)
     - +4.783
     - +4.783
   * - hold slack, func, slow (ns)
     - +0.176
     - +0.176
   * - hold slack, func, typical (ns)
     - +0.153
     - +0.153
   * - hold slack, func, fast (ns)
     - +0.081
     - +0.081
   * - hold slack, shift, slow (ns)
     - +0.176
     - +0.176
   * - hold slack, shift, typical (ns)
     - +0.153
     - +0.153
   * - hold slack, shift, fast (ns)
     - +0.081
     - +0.081
   * - clock latency at the slow corner (ns)
     - 3.826
     - 3.825
   * - clock skew (ns)
     - 0.273
     - 0.272
   * - power (mW)
     - 153.20
     - 153.35
   * - die area (um2)
     - 9,764,676
     - 9,764,676
   * - cell area (um2)
     - 301,619
     - 301,619
   * - cells after synthesis
     - 7,077
     - 7,072
   * - registers
     - 2,629
     - 2,629
   * - placed cells
     - 16,706
     - 16,706
   * - wire length (um)
     - 3,008,754
     - 3,009,198
   * - static IR drop (%)
     - 0.122
     - 0.122
   * - mutants caught, all (%)
     - 93
     - 93
   * - mutants caught, control (%)
     - 95
     - 95
   * - cells added
     - 526
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 150
     - 6

Equivalence
-----------

Sign-off's equiv and rtl checks passed at both levels. The project's own
proof of each routed netlist against the patched RTL (``make eco2-equiv``)
first stayed undecided in the lane: with the stages of ECO 2's synthesis as
hints it found no relation between the registers after 1,000 s, and with
those of ECO 1's synthesis it used up the whole budget. The spare flop then
took the name of the RTL register it holds (``u_regs.events[3]``) in the
checked copy of the netlist, from a file that the lane's stage writes, and
the proof passed in under a minute. The top passed at once.

What was not checked
--------------------

No bench run makes two start changes merge into one rotation, or writes
``EVENTS`` in the cycle of a lane disable; both stand in the specification
alone. What the set strobe's repeater saves was not measured, since no
layout was made without it. The figures report times each net with the
project's own extraction and derates; where it differs from sign-off (the
top's ID bit 1 path reads +0.405 ns there and +0.550 ns in sign-off), the
sign-off figure is the one that counts.
