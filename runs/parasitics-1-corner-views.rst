parasitics-1: hand-off parasitics that agree with sign-off
==========================================================

Question
--------

The lane's Liberty views, which the top's timing reads, were written on one
nominal extraction by the router with capacitance scaled by 1.11 and 0.89 and
resistance left nominal. Timed flat on them, the ``fft_smp_data`` outputs read
hold 0.09 ns better than on sign-off's own extraction (run ``signoff-top-4``).
Why, and do views extracted as sign-off extracts agree with flat timing?

What was read
-------------

* Sign-off's extraction script and SPEF headers (run ``signoff-lane-4``): it
  reads the level's DEF with the kit's LEFs into OpenROAD, sets the cut
  layers to the technology LEF's resistance (Cont 22, Via1 to Via4 20,
  TopVia1 4 and TopVia2 2.2 ohm), extracts with the kit's nominal rules, and
  writes the slow and fast corners with ``*C_UNIT`` 1.12 and 0.88. Its
  corners check notes the same: the rules are nominal only, and max and min
  RC are the capacitance times 1.12 and 0.88.
* The routed lane's database: its cut layers hold 2.0 ohm (Via1 to Via4), 0.4
  and 0.22 ohm, a tenth of the LEF's. The platform's wire estimates
  (``set_layer_rc -via``) write these into the technology, and every saved
  stage keeps them, so the router's extraction read every via at a tenth of
  its resistance.
* Both extractions of the same DEF (``build/xcheck``): with the LEF's cut
  resistances restored in both, the router's extraction and OpenROAD's gave
  the same resistance (median ratio 0.996 per net) but the router's read
  7.8% more capacitance on the median net (3.7% in total, 0.94 to 2.13 per
  net). The router's ``extract_parasitics`` is an engine of its own, so its
  capacitance cannot be brought to sign-off's by options.

Causes
------

1. Via resistance at a tenth of the LEF's in the router's extraction.
2. Capacitance from another extraction engine, and corner scales of 1.11 and
   0.89 where sign-off takes 1.12 and 0.88.
3. Beside the parasitics, the port budgets: they count from the register
   whose clock arrival lies nearest the mean over the registers that a
   session sees. Timed by the views, a session sees the top's 2,629
   registers; timed flat, the lanes' 29,084 too, and another register
   becomes the reference.

Fix
---

``flow/lib/extraction.tcl`` now extracts each level's DEF in OpenROAD as
sign-off does (LEF cut resistances, nominal rules, capacitance at 1.12, 1.0
and 0.88), and the views of both levels and the top's hold ECO read those
SPEF files. The lane's Liberty views were written again on them (``make
views``), and the top was laid out again on the new views.

The same cause hid setup on the top: its routing repaired at the slow corner
on nominal capacitance and 2-ohm vias, and with the first views of this fix
sign-off read the top at +0.136 ns, then -0.382 ns by the views after a new
layout (``u_pkt_decoder.lane_stopping[2]``, a NOR2 driving 0.16 pF across the
die). The top's routing now sets the cuts to the LEF before repair on
extracted wires and aims at 0.45 ns of setup margin there: sign-off's timing
on the new top reads +0.490 ns setup and +0.094 ns hold (run
``build/signoff/s3-top-timing``, ``--only timing``).

Flat timing then also showed the shift mode failing at the slow corner by
1.208 ns, 9,431 recovery endpoints: the reset ports bypass the synchronizers
in shift mode, the wire runs on inside each lane to all its registers, and
the lane's view shows none of that. The reset budget is now split, 4.0 ns
for the top's wire to the lanes' pins and 3.5 ns inside the lane, and flat
timing passes both modes at both corners.

Views against flat
------------------

``make views-vs-flat`` times the top with the lanes' Liberty views and flat
with the lanes' netlists, both on sign-off's extraction of each level (runs
``build/signoff/s3-top-timing`` and ``s3-lane-timing``, layout of commit
e9c3866), at the three worst endpoints of each side in each mode that both
sessions time. Paths that start and end inside one lane are left to the
lane's own sign-off.

.. list-table::
   :header-rows: 1

   * - mode, side, corner
     - endpoint
     - by the views (ns)
     - flat (ns)
     - views less flat (ns)
   * - func setup, slow
     - ``u_fft_arbiter.fft_smp_data[15]`` (from the input ``fft_smp_ready``)
     - +0.394
     - +0.464
     - -0.070
   * - func hold, fast
     - ``u_reorder3.read_tone[7]``
     - +0.066
     - +0.066
     - 0.000
   * - shift setup, slow
     - ``u_reorder1.read_address_q[1]`` (recovery)
     - +0.449
     - +0.449
     - 0.000
   * - shift hold, fast
     - ``u_reorder3.read_tone[7]``
     - +0.066
     - +0.066
     - 0.000

The worst endpoints in both sessions are the same, and they agree to 0.1 ps
except the input budget at ``fft_smp_ready``. There the whole 0.070 ns is the
budget's reference (cause 3): by the views it is
``u_reorder3.fifo_data[94]`` at 4.117 ns, flat it is a delay-line register of
lane 3 at 4.047 ns. A path across a lane pin without a port budget agreed to
0.1 ps (``u_lane0/cfg_epoch[1]``, +0.0796 by the views and +0.0795 flat, in a
session of the first layout of this fix). The same cause made the output
``dmp_data[45]`` read hold 0.164 ns better by the views than flat on that
layout.

So the views agree with flat timing within 10 ps wherever a port budget is
not involved. At the ports the difference is the constraint's reference
register, not the views; the top's hold ECO times the ports flat for that
reason.

Not done
--------

The lane's own routing stages still time on the router's extraction with
2-ohm vias; the lane passes sign-off's timing by +0.474 ns setup and +0.034
ns hold (``build/signoff/s3-lane-timing``).
