r14: DR-13's engine at the top, stopped on one slew pin
========================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 113e599, the
sources of r13 with DR-13's forward jump merged, the core straps stopped
short of the engines' north and south edges and the bump points written for
the larger die. The engine signed off. The top's sign-off was stopped after
its electrical check failed, so that the fix could run at once, and its
later checks were not read.

The larger engine
-----------------

The jump's index brings 818 flops, and the engine synthesizes to 30,938
cells against 27,737. The floorplan sizes the outline from the cell area, so
the engine grows to 156.924 by 79.65 um, and the top to 494.748 by 302.4 um.
The utilization measure reads 51.7%.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - engine sign-off
     - PASS
     - PASS (26 checks)
   * - engine setup SS / hold FF
     - +37.3 / +8.7 ps
     - +22.2 / +9.1 ps
   * - engine drop VDD / VSS (limit 0.7%)
     - 0.44 / 0.45%
     - 0.48 / 0.48%
   * - engine mutants
     - 27 of 30
     - 27 of 30
   * - engine power
     - 30.8 mW
     - 32.1 mW
   * - engine die
     - 149.58 x 75.87 um
     - 156.924 x 79.65 um

The engine's three survivors are ``tsu_buffer_control.sv:124`` and
``tsu_extension_score.sv:51``, argued in the verification notes as before,
and one bit of the jump index held inverted (``tsu_list_ram.sv:55``), which
the review run reads only in the phase where the bit is true. The stage-3 cap
survivor of r13 is now caught.

Top route
---------

The first route of the top with this engine ended with 377 markers, 195 of
them at the notch's inner corner on M2, M3 and V2, and most others on M6 and
M7 along the engines' north and south edges. The core's rail straps ran up
to those edges, so the top's M7 crossings had no room to land beside them.
With the engine grids' halo at 0.54 um north and south, the straps stop
short and the route ends with no marker.

The stop
--------

::

  FAIL  electrical   9 of 13 items passed, 946 s
          fail slew/func/SS: 1 pins over; worst u_lane_pipe_low.stages[1][31]$_DFF_P_/D 0.3396 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 952 s

The net is driven by a BUFx10 in the left channel and runs 165 um up on M7
across ``u_engine_6`` and ``u_engine_3`` to the lane pipeline in the north
strip. The router's extraction read 49.7 fF on it and the sign-off's
52.3 fF. After the ECO stage, which repairs to 256 ps on the router's
extraction, the router read no slew miss on it, while the sign-off read
340 ps. The ECO stage now holds slew to 70% of
the limit (224 ps), which r15 tests.

Not run: the top's power, drop, DRC, mutants, simulation of the netlists,
and the project's own checks.

The routed top of this run, with the M7 crossings (pink) over the engines
beside the notch:

.. image:: r14_top_final.png
