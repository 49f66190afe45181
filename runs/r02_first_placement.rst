r02: first floorplan and placement
==================================

Both levels went from the r01 netlists through the floorplan, macro and pin
placement, the grid, taps, the scan flop swap, timing-driven global placement
and repair.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - WNS / TNS (ps)
   * - engine
     - core 141.6 x 71.0
     - 54.5%
     - +57.3 / 0
   * - top
     - die 454.8 x 261.4, notch 155.5 x 103.1
     - 77.6% in the channels
     - +33.0 / 0

The engine's core came out about 9% larger each way than the plan's 130 by 65
um, because its netlist is larger, and the top's L grew with it. Its worst
paths ran from the stage-1 and stage-3 ratio registers into the stage-1
history product (a chain of MAJ, XOR and AO cells). The SRAM read-to-address
loop had +190 ps.

Not checked in this run: the clock tree, routing, the static drop and the
sign-off's early checks.
