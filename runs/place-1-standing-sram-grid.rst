Lane power grid: the standing tap store
=======================================

The first lane run used a stand-in netlist with the two SRAMs, both clock
gates, the reset synchronizers and some 21,000 cells, so that the scripts
could be developed before the lane's synthesis was ready. Its figures are of
no use beyond the flow itself.

Failure
-------

The power grid stage stopped at its connectivity check::

   [WARNING PSM-0039] Unconnected instance u_tap_store.u_sram.u_sram/VDD! at location (667.844um, 968.480um).
   [WARNING PSM-0039] Unconnected instance u_tap_store.u_sram.u_sram/VDDARRAY! at location (728.202um, 968.480um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The tap store stands R270, so its upright Metal4 supply pins lie across the
lane. The first grid gave it a macro grid of its own TopMetal1 stripes at a
20 um pitch. Those stripes replaced the core's stripes over the macro and
joined nothing but the macro's pins, so the macro and its stripes formed an
island of VDD.

Fix
---

The tap store's macro grid now holds only the connection from its Metal4
pins to TopMetal1, and the core's TopMetal1 stripes run over the macro. Their
pitch went from 50 um to 36 um, under the 38.8 um span of the macro's VDD!
pins less a stripe width, so that every span of VDD! and VDDARRAY! is crossed
by a VDD stripe wherever the macro stands.

.. list-table::
   :header-rows: 1

   * - grid
     - TopMetal1 pitch
     - VDD
     - VSS
   * - before
     - 50 um, own stripes over the tap store
     - cut off: 1 part with 2 block pins
     - connected
   * - after
     - 36 um, core stripes over the tap store
     - all shapes connected
     - all shapes connected

Static drop was not analysed in this run.
