views-3: the top's reset arcs against flat timing
=================================================

Cause
-----

The top's Liberty views are written by the same model writer as the lane's,
one session a corner from the top's func SDC, with the lanes' views in
place. Their ``rst_core_n`` and ``rst_smp_n`` arcs are therefore the kind
that run record ``views-2`` found in the lane's views: a func-mode setup
arc taken against the registers' clock latency. Release 1.2's
``str_top_slow.lib`` gives ``rst_core_n`` +1.045 ns at zero slews, and its
rows fall by 0.47 ns from the first clock slew to the last, which only a
clock-relative check does::

   pin("rst_core_n") {
     timing() {
       related_pin : "clk_core";
       timing_type : setup_rising;
       rise_constraint(template_30) {
    values("1.04481,1.05624,1.06864,1.10092,1.13603,1.19322,1.275,1.3887,1.5467",\
    ...
    "0.57919,0.59062,0.60303,0.63531,0.67042,0.7276,0.80938,0.92308,1.08108");

The top bounds each reset with ``set_max_delay -ignore_clock_latency`` from
its pins: 7.5 ns to every register of both levels, of which 4.0 ns reaches
the lanes' pins and the lanes' own constraints hold the remaining 3.5 ns. A
chip that gives its wire to the top's pin a bound of its own, in the same
way, needs the top's arc to be the top's use of its 7.5 ns less 7.5 ns.
Release 1.2's arcs differ from that by 2.1 to 4.3 ns (table below).

Fix
---

``flow/str_top/reset_arcs.tcl`` does for the top's views what the lane's
script does for the lane's. It runs in the router after each corner's views
session, on the top's database with that corner's parasitics, the views
step's SDC copies (no driving cells) and the lanes' views of the same
corner. For each reset pin, each mode (func, shift) and each point of the
arc's table (clock slew by reset slew), it takes the worst slack of the
rising reset to every endpoint that its clock captures and writes the
negative of the worst over the modes into the table. A top register takes
the 7.5 ns bound directly. A lane's pin takes the top's 4.0 ns share less
the lane's corrected arc, which is the lane's use of its 3.5 ns less
3.5 ns, so the slack there is the slack of the whole path into that lane.
Nothing else in the view changes: 18 lines of each view differ.

Both scripts now share ``flow/lib/reset_arcs.tcl``. The level scripts set
up their level (the top also picks the lanes' views of the corner) and call
``rewrite_reset_arcs``. One change was needed for the top: a block's view
counts as a register of both clocks with every pin as data, so
``all_registers -clock clk_smp -data_pins`` holds ``u_lane*/rst_core_n``
and the refusal of a reset that reaches the other clock stopped the first
top run. Endpoints are now taken by the clock that captures them
(``-to [get_clocks ...]``).

Runs
----

Every session ran in the router with four threads on release 1.2's files
(``build/eco1/pnr/str_top`` and ``build/eco1/pnr/str_lane``, copied on
24 December at 07:55), with outputs under ``build/h-arcs`` only.

* ``views-3a``: the lane's views step on the copied lane, then the lane's
  reset script of commit 265160d and the restructured one, each corner.
  At each corner both scripts wrote the same view byte for byte, equal to
  release 1.2's view in ``build/eco1/pnr/str_lane``, and printed the same
  notes.
* ``views-3b``: the views step and ``flow/str_top/reset_arcs.tcl`` through
  the make recipe given for release 1.3, from a make file that includes the
  Makefile (``build/h-arcs/hook``). The views step alone reproduced
  release 1.2's three top views byte for byte before the rewrite.
* ``views-3c``: ``scripts/views_vs_flat.sh`` with ``FLAT_SECTIONS=reset-pins``
  on the rewritten views of ``views-3b``, through the check recipe.
* ``views-3d``: the same on release 1.2's views.
* ``views-3e``: the script's default section (``make views-vs-flat``'s
  comparison) on the sign-off runs ``str_top_eco1`` and ``str_lane_eco1``,
  with the scripts of commit 265160d and with the changed ones. Output,
  table and key files are equal.

The check
---------

The new section of ``scripts/views_vs_flat.sh`` reads each corner's view in
a chip that holds only the top and gives the wire to the top's pin a bound
of 0 ns (``scripts/top_reset_view.tcl``), so the slack there is the negative
of the arc. Flat timing (``scripts/flat_timing.tcl``, both netlists, the
top's SPEF and the lane's under each of ``u_lane0`` to ``u_lane3``) reads
the same points in each mode, from the constraints without their driving
cells, as the views were written. Both sides use the layout's corner
parasitics, from which the views were written. The view must give the least
slack of the two modes within 1 ps at each of the 81 points of both tables.

Before and after
----------------

Arcs at zero slews. The per-mode figures are the top's use of its bound
less the bound, timed with the lanes' views. The last column is the
check's flat slack, the smaller of the two modes.

.. list-table::
   :header-rows: 1

   * - corner, pin
     - release 1.2 (ns)
     - func mode (ns)
     - shift mode (ns)
     - rewritten (ns)
     - flat slack (ns)
   * - slow, ``rst_core_n``
     - +1.0448
     - -1.1540
     - -1.1009
     - -1.1009
     - 1.1009
   * - slow, ``rst_smp_n``
     - -1.7848
     - -5.0094
     - -5.0094
     - -5.0094
     - 5.0095
   * - typical, ``rst_core_n``
     - -0.6880
     - -3.5732
     - -3.4955
     - -3.4955
     - 3.4955
   * - typical, ``rst_smp_n``
     - -2.4656
     - -5.9828
     - -5.9828
     - -5.9828
     - 5.9829
   * - fast, ``rst_core_n``
     - -0.4993
     - -4.8874
     - -4.8055
     - -4.8055
     - 4.8055
   * - fast, ``rst_smp_n``
     - -2.8336
     - -6.5092
     - -6.5092
     - -6.5092
     - 6.5092

The shift mode sets every arc. For ``rst_core_n`` the worst endpoint is the
top's own ``u_reorder1.tone_index[4]`` (``[7]`` at the fast corner), which
the reset reaches only in the shift mode, through the bypass of the top's
reset synchronizer. For ``rst_smp_n`` it is
``u_lane3/rst_smp_n``, and flat timing ends at
``u_lane3/u_capture.word_data[40]``. In every rewritten table the nine rows
are equal.

Views against flat at the top's reset pins, largest difference of the view's
slack less the flat slack over the 81 points of each table:

.. list-table::
   :header-rows: 1

   * - corner, pin
     - release 1.2's view, ``views-3d`` (ns)
     - rewritten view, ``views-3c`` (ns)
   * - slow, ``rst_core_n``
     - -2.1457
     - +0.0000
   * - slow, ``rst_smp_n``
     - -3.2247
     - -0.0001
   * - typical, ``rst_core_n``
     - -2.8075
     - +0.0000
   * - typical, ``rst_smp_n``
     - -3.5173
     - -0.0001
   * - fast, ``rst_core_n``
     - -4.3062
     - +0.0000
   * - fast, ``rst_smp_n``
     - -3.6757
     - -0.0001

``views-3c`` ended ``views against flat: reset pins done, every point within
0.001 ns of flat timing``; ``views-3d`` failed all 486 points and ended
``views against flat: FAIL, reset pins of the top's views`` (make exit 2).

What was not checked
--------------------

* Release 1.2's delivered views are unchanged. The rewritten views exist
  only under ``build/h-arcs``, until release 1.3's make file runs the
  script. The integration notes (Hand-off views) still tell you to time
  the top's reset pins flat.
* The arcs hold for a chip that bounds its reset wire without clock latency.
  A chip that times the top's reset pins as clocked inputs would need a
  clock-relative arc, as run record ``views-2`` says of the lane.
* The assertion (falling) edge has no arc, as in the lane's views.
* In the func mode the top timed with the lanes' views reads 1.38 ns less
  slack into ``u_lane0`` than flat timing at the slow corner (1.1540 against
  2.5353 ns), because the lane's view carries its shift-mode arc. The shift
  mode sets every arc here. If the top's func path ever became the longer
  one, the arc would err on the safe side by up to that much, and the check
  would fail.
* The check compares the views with flat timing on the layout's corner
  parasitics, not on a sign-off run's. The top's slow and typical SPEF
  files equal those of the sign-off run ``str_top_eco1`` but for the date
  and the way the capacitance unit is written. The sign-off command was not
  run.
