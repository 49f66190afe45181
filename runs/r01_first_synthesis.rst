r01: first synthesis and the queue depth
=========================================

Both levels were synthesized at the SS corner on the approved list, at full
size, from the sources of b375b6e. The synthesis tool's own report (ideal
clocks, fan-out wires) gave these figures.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - area (um2)
     - SLVT share
     - worst slack (ps)
   * - engine, ``QUEUE_DEPTH`` 8
     - 26,615
     - 6,732
     - 58
     - 4,619 (602 in macros)
     - 2.7%
     - -72
   * - top
     - 36,568
     - 10,903
     - 0
     - 5,534
     - 0.4%
     - -51

The engine's worst path ran from ``u_search.u_stage2.cand_data`` into
``u_search.u_stage2.head_aux`` through about twelve chained full adders: the
extrapolation was computed in one cycle. The top's worst path was the 32-bit
``LANE_WAITED`` counter of lane 1.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells
     - flops
     - area (um2)
   * - 6
     - 23,862
     - 6,318
     - 4,375
   * - 8
     - 26,615
     - 6,732
     - 4,619
   * - 16
     - 31,983
     - 8,389
     - 5,483

The depth is kept at 8. At r04 the placed engine holds 27,111 instances with
its eight macros (taps aside), 4% above the planned 26,000. Depth 6 would take
about 2,700 cells off and land about 6% below, and it would loosen the search
bound to 2N + 48. So depth 8 is the nearer of the two, and it keeps the
tighter bound.

Open after this run
-------------------

- The top is more than twice its planned 16,500 instances. The merge tree
  holds about 3,740 flops against 1,200 planned, because a two-cycle ready
  loop needs three 80-bit skid words on each input for full rate. The lanes
  and number queue hold about 5,350 against 4,550. The synthesized netlist
  is above the 32,000 cells of the specification's limits, and within the
  48,000 that the sign-off's size check allows.
- The engine was 5,600 cells over the plan's 21,000 after synthesis.
