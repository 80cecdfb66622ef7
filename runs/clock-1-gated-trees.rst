Lane clock tree below the two gates
===================================

The lane's clk_core pin feeds two regional gates, ``u_entry_gate`` (4,246
registers and both SRAMs) and ``u_corr_gate`` (2,987 registers of the
correlator and search). The top's trunk plan gives both gates the arrival at
the lane's pin, about 2.43 ns, so the built tree must leave the gates at the
pin and keep the lane's own part to about 2.6 ns. These runs were made on the
LAGS 24 netlist (47,945 cells) placed in a 991.20 x 2010.96 um outline, and
compared after the tree, with placement wires at the slow corner and 5% OCV.

Tree from the pin
-----------------

The first tree was built from the clk_core port with a buffer distance of
160 um. It balanced the two gated branches, but it did so ahead of the gates::

   [INFO CTS-0017]     Max level of the clock tree: 20.
   [INFO CTS-0901]  Latency 2433.4 - 2519.8 ps, skew 86.3 ps, largest slew at a register 90.0 ps, wire 136258 um
   clock: gate      u_entry_gate.u_cell      pin to gate output 0.332 ns, 1 loads on its output net
   clock: gate      u_corr_gate.u_cell       pin to gate output 0.570 ns, 1 loads on its output net

A root buffer took the pin, and the correlator gate got further delay in front
of it, so it would have been clocked about 0.3 ns after the planned arrival,
beyond the 10% that the plan allows. The tree was also 20 levels deep, because
the gates stand at the north edge and the tree repeats its trunk every 160 um
down the 2 mm lane.

Trees below the gates
---------------------

The tree is now built only on the two gates' output nets and on clk_smp
(``-clk_nets``), so the nets from the pin to the gates stay as placed. Such
trees are not balanced against each other, so the stage then puts
``sg13g2_buf_8`` cells at the root of the earlier tree, one at a time, until
the two means are within 0.05 ns. The buffer distance was chosen from trial
trees on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - buffer distance
     - levels
     - insertion
     - entry tree mean
     - correlator tree mean
     - gate inputs
   * - from the pin
     - 160 um
     - 20
     - 2.646 ns
     - balanced
     - balanced
     - 0.116 and 0.313 ns (at 400 um)
   * - below the gates
     - 160 um
     - 17
     - 2.504 ns
     - 2.488 ns
     - 2.256 ns
     - 0.009 ns
   * - below the gates
     - 400 um
     - 11
     - 2.031 ns
     - 2.012 ns
     - 1.752 ns
     - 0.009 ns
   * - below the gates
     - 600 um
     - 9
     - 1.770 ns
     - 1.749 ns
     - 1.531 ns
     - 0.009 ns
   * - below the gates
     - 800 um
     - 8
     - 1.686 ns
     - 1.655 ns
     - 1.648 ns
     - 0.009 ns

At 800 um the two trees met by chance. 600 um was kept, with fewer long
unbuffered clock wires, and the balance step closed the gap with three
buffers::

   clock: tree means 1.749 and 1.531 ns
   clock: tree means 1.749 and 1.533 ns
   clock: tree means 1.749 and 1.632 ns
   clock: tree means 1.749 and 1.732 ns
   clock: clk_core   7233 registers  insertion 1.770 ns, mean 1.742 ns, earliest 1.720 ns, skew 0.050 ns

Sign-off then failed the lane because the clk_core port met the two gates
with no buffer between (``port_buffers``). One ``sg13g2_buf_4`` beside the pin
now drives both gates, which puts the gate inputs at 0.144 ns after the pin,
within the 0.24 ns that 10% of the planned 2.43 ns allows.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - tree from the pin
     - trees below the gates, balanced
   * - clk_core insertion, pin to register
     - 2.646 ns
     - 1.770 ns
   * - clk_core skew over the registers
     - 0.091 ns
     - 0.048 ns
   * - gate inputs after the pin
     - up to 0.313 ns
     - 0.009 ns, 0.144 ns with the entry buffer
   * - registers clocked ahead of a gate
     - 0
     - 0
   * - clk_smp insertion and skew
     - 0.816 and 0.008 ns
     - 0.685 and 0.011 ns
   * - setup WNS after repair
     - 0.646 ns
     - 0.707 ns
   * - hold WNS after repair, margin 0.1 ns
     - 0.100 ns
     - 0.100 ns

Latencies are the late rising arrivals at the slow corner with OCV, from the
lane's own pin. The SRAM clocks arrive 0.10 to 0.18 ns before the registers'
mean, which the SRAM hold margin covers. The shift mode and the fast corner
were timed only in the routed run (``route-1-first-route.rst``).
