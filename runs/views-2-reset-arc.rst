views-2: the lane's reset arc against flat timing
=================================================

Question
--------

In release 1.1, ``make views-vs-flat`` reads the top by the lanes' Liberty
views 0.656 ns worse than flat timing at ``u_lane0/rst_core_n``, shift mode,
setup at the slow corner (0.6485 against 1.3045 ns). Which arc of the lane's
view gives this, and which side is right?

What was run
------------

Every session ran in the router with four threads on release 1.1's files,
with nothing written under ``build/pnr`` or ``build/signoff``; outputs are in
``/var/cache/kampot-str/exp/views-study``.

* The lane alone: ``build/pnr/str_lane/final.odb`` with
  ``str_lane_slow.spef`` and the views step's copies of the lane SDC (no
  ``set_driving_cell``), once in each mode. Paths from ``rst_core_n`` and
  ``rst_smp_n`` by edge, early and late clock arrival at the registers they
  reach, and a model written from the shift SDC for comparison.
* ``scripts/views_vs_flat.sh`` as ``make views-vs-flat`` runs it (the same
  ``FLAT_INPUTS``: ``build/signoff/str_top`` and ``build/signoff/str_lane``
  netlists and parasitics, ``build/pnr/str_lane/str_lane.lef``), once with
  release 1.1's lane views and once with the corrected slow and fast views.
* ``scripts/flat_timing.tcl`` with ``FLAT_KEYS_IN`` naming the eight lane
  reset pins, slow corner, both modes: flat, by release 1.1's view, by the
  corrected view and by the shift-written model. The same sessions again with
  the worst path through each pin taken on each edge.
* A copy of the top's views step (top func SDC without driving cells,
  ``str_top_slow.spef``) with each lane view, to see what the top's own view
  inherits.

The arc
-------

The lane's view has one arc on ``rst_core_n``, a setup arc on ``clk_core``
with a rise table only; ``rst_smp_n`` has the same on ``clk_smp``. There is
no recovery, removal or hold arc: the SDC makes the reset ports false paths
for hold, and the model writer files recovery as setup::

   pin("rst_core_n") {
     timing() {
       related_pin : "clk_core";
       timing_type : setup_rising;
       rise_constraint(template_27) {
    values("0.06152,0.07282,0.08532,0.12017,0.15655,0.214,0.29377,0.40361,0.5585",\

By the views, the top's path ends at the pin with the top's 4.0 ns share of
the reset bound less that arc (0.124 ns at the pin's slew of 0.180 ns)::

     2    0.101    0.170    0.188    3.194 ^ _05452_/Y (sg13g2_inv_8)
                   0.180    0.033    3.227 ^ u_lane0/rst_core_n (str_lane)
                                     3.227   data arrival time

                            4.000    4.000   max_delay
                           -0.124    3.876   library setup time

Cause
-----

The model writer takes, for each register that a port reaches, the data
arrival plus the register's check less its early clock arrival, and keeps
the worst (both cases below match the tables to 3 ps). It reads the views
step's SDC, the func SDC, so ``test_mode`` is 0 and ``rst_core_n`` reaches
only the two synchronizer stages. At
``u_core_reset.stage[0]`` that is 1.575 ns of data and 0.206 ns of recovery
less 1.722 ns of early clock, 0.06 ns. Two things are wrong with that number
for this pin:

1. Both levels bound the reset with ``set_max_delay -ignore_clock_latency``:
   7.5 ns from the top's ports, split into 4.0 ns to the lanes' pins (top
   SDC) and 3.5 ns inside the lane (lane SDC). Subtracting the register's
   clock latency fits a clocked check, not these bounds, and the lane's own
   3.5 ns is not in the model at all.
2. In the shift mode ``test_mode`` bypasses the synchronizers, and the reset
   runs on to the lane's clk_core registers. A model written from the shift
   SDC gives 1.181 ns (2.631 ns to ``u_correlator.accumulator[16][20]``, 0.240 ns
   recovery, less 1.692 ns of early clock), which only moves the error the
   other way: by that model the top reads -0.471 ns at ``u_lane0/rst_core_n``
   and fails, where flat timing has 1.305 ns.

Which side is right
-------------------

Flat timing, on the release (rising) edge. It times the path cell by cell
against the 7.5 ns bound from the port; the 4.0 ns exception to the lane
pins matches nothing flat, since those are hierarchical pins, and every flat
session warns so. The shift-mode path into lane 0:

* top: port ``rst_core_n`` (0.097 ns), a chain of ``load_slew`` and
  ``rebuffer`` buffers to 2.662 ns, ``_05451_`` (o21ai_1, the top's
  ``lane_rst_n``: B1 the reset, the other inputs the lane's reset register
  and ``test_mode``, as in the RTL) at 3.006 ns and ``_05452_`` (inv_8) at
  3.194 ns;
* lane: ``input5481`` (buf_2) at 3.412 ns, ``_33368_`` (o21ai_1, the lane's
  ``lane_reset_n``: B1 the reset, A1 ``test_mode``, A2 ``cfg_lane_en``) at
  3.498 ns, ``rebuffer4809``, ``load_slew7436``, ``_33369_`` (inv_8) and
  ``rebuffer4810`` to 4.000 ns, ``_33370_`` (mux2_2 of ``u_core_reset``:
  A0 ``stage[1]``, A1 the bypass, its select ``test_mode`` in the RTL) at
  4.182 ns, then eleven buffers to ``u_correlator.accumulator[16][20]``
  RESET_B at 5.956 ns;
* 7.500 ns less 0.240 ns recovery, 1.305 ns of slack.

Inside the lane that path takes 2.729 ns from the pin, plus 0.240 ns of
recovery: 0.531 ns less than the lane's 3.5 ns. The 0.656 ns is that 0.531
ns plus the 0.124 ns of the arc. The view is wrong: its arc is a func-mode,
latency-relative number standing where the top's constraints need the
lane's use of its own bound. Here it errs on the safe side only because the
split hands the inside of the lane to the lane's own sign-off; read by a
constraint that bounds the whole path to the lane's registers, the same
arc hides 2.8 ns of the lane's shift path, as it did before the split (run
``parasitics-1``: flat timing failed the shift mode by 1.208 ns while the
views passed).

Fix
---

``flow/str_lane/reset_arcs.tcl`` runs in the router after the views step, on
the lane's database with the same corner, parasitics and SDC copies. For each
reset pin it times every mode (the FLOW_SDC's first, then each other
``str_lane.MODE.sdc``), at each point of the arc's table (clock slew by
reset slew), takes the worst slack of the rising reset against the lane's
own bound, and writes its negative into the table. The arc is then the part
of the lane's 3.5 ns that the lane uses, less 3.5 ns, worst over the modes,
and the top's 4.0 ns share adds up to the 7.5 ns that flat timing checks.
Nothing else in the view changes. In the views step it belongs after each
corner's model is written and before the top's views read the lane's. It
reads ``FLOW_ROOT``, ``FLOW_CORNER``,
``FLOW_RESULTS`` and ``FLOW_SDC`` as ``views.tcl`` does, writes the view
given by ``FLOW_VIEW`` (by default it replaces the view in
``FLOW_RESULTS``), and takes ``FLOW_THREADS``.

Run on release 1.1's lane, the shift mode gives the worst arc at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``rst_core_n``, release 1.1 (ns)
     - corrected (ns)
     - ``rst_smp_n``, release 1.1 (ns)
     - corrected (ns)
   * - slow
     - +0.0615
     - -0.6294
     - +0.0673
     - -1.8816
   * - typical
     - +0.0015
     - -1.7188
     - +0.0290
     - -2.4940
   * - fast
     - -0.0210
     - -2.3148
     - +0.0123
     - -2.8240

The values are at zero slews; the worst registers are
``u_correlator.accumulator[16][20]`` and ``u_capture.word_data[40]``. The
clock slew moves the corrected tables by 0.01 ps at most, so their rows are
all but equal.

Before and after
----------------

Setup at the slow corner, worst path through each pin by edge:

.. list-table::
   :header-rows: 1

   * - mode, pin, edge
     - flat (ns)
     - by release 1.1's view (ns)
     - by the corrected view (ns)
   * - shift, ``u_lane0/rst_core_n``, rise
     - +1.3045
     - +0.6485
     - +1.3044
   * - shift, ``u_lane1/rst_core_n``, rise
     - +1.8511
     - +1.1999
     - +1.8509
   * - shift, ``u_lane2/rst_core_n``, rise
     - +1.9367
     - +1.2825
     - +1.9366
   * - shift, ``u_lane3/rst_core_n``, rise
     - +2.4311
     - +1.7770
     - +2.4309
   * - shift, ``u_lane0/rst_smp_n``, rise
     - +4.9932
     - +3.0825
     - +4.9931
   * - shift, ``u_lane0/rst_core_n``, fall
     - no path
     - +0.9602
     - +0.9602
   * - func, ``u_lane0/rst_core_n``, rise
     - +1.8759
     - +0.6262
     - +1.2821
   * - func, ``u_lane0/rst_smp_n``, rise
     - +6.0271
     - +3.0825
     - +4.9931

In the shift mode the corrected view reads every lane reset pin within 0.2
ps of flat timing on the release edge; ``rst_smp_n`` of lanes 1 to 3 agrees
as lane 0 does. In the func mode it reads 0.59 ns (``rst_core_n``) and 1.03
ns (``rst_smp_n``) less slack than flat, on the safe side, because one view
serves both modes and takes the shift mode's arc.

The assertion (falling) edge is left as it was. The view has no arc for it,
so the top's 4.0 ns share ends at the pin (0.960 ns in shift, 0.877 ns in
func, the same by either view). Flat timing never applies that share, and in
the shift mode the falling reset reaches no endpoint at all, since timing
through the registers' clear arcs is off. That reading is the top's own
budget and is not the view's to change. The check keys a pin without its
edge, so at ``u_lane0/rst_core_n`` it would now compare 0.9602 (fall) with
1.3045 (rise).

``make views-vs-flat``'s own table, release 1.1's views against the
corrected ones: with release 1.1's views the run ended ``largest difference
0.6560 ns at shift setup u_lane0/rst_core_n``, as the release record has it.
With the corrected views it ended ``largest difference 0.1684 ns at func
hold pkt_out_data[20]``. The other 23 rows of the table are equal in both
runs to the 0.1 ps; ``u_lane0/rst_core_n`` (0.9602 ns) is no longer among
the three worst endpoints by the views in the shift mode, where three
``u_reorder1.tone_index`` recovery endpoints at 0.9285 ns now stand. The
hold rows cannot move, since the reset ports have no hold arcs.

Release 1.1's views and the top's
---------------------------------

Release 1.1's lane views at all three corners carry the fault (table above);
the copy under ``/var/cache/kampot-str/rel11`` is byte for byte the same.
The integration notes already say the views model the func mode only
(section Hand-off views).

The top's own views are written by the same model writer from the lanes'
views and the top's func SDC, and inherit the arc. In a copy of the top's
views step the top's ``rst_core_n`` arc at zero slews was 1.4001 ns with
release 1.1's lane view, equal to ``str_top_slow.lib``, and 0.7442 ns with
the corrected one: the worst port path there ends at ``u_lane0/rst_core_n``,
whose clock pin the top's tree reaches at about 2.0 ns, and that arrival is
taken off. So the top's arc is latency-relative too, and the lane's
correction lowers it by 0.656 ns. It
should get the same treatment against the top's 7.5 ns bound before chip
integration reads it; that was not done here.

Not done
--------

* The top's views were not corrected, and the chip's reading of either
  level's reset arcs was not checked.
* The corrected views were timed at the top for setup at the slow corner
  only. The fast view was read only for hold, in the views-vs-flat run, and
  the typical view was written but read by no timer.
* The integration notes (section Resets) say that flat timing checks the
  4.0 ns and 3.5 ns split. It checks only their 7.5 ns sum, as above; only
  the session by the views applies the 4.0 ns share.
* The corrected arc means the lane's use of its reset bound. A consumer that
  times the reset pins as clocked inputs, without these bounds, would need
  the clock-relative shift arc (1.181 ns slow) instead; no one Liberty arc
  serves both readings.
