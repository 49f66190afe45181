r03: the search stages pipelined for the clock
==============================================

The search unit was reworked so that only the four window compares reach the
list address mux, the candidate products take two cycles, stage 3 hands out
one result a cycle, and in stages 2 and 3 the next candidate works the record
on which the head retires in the same cycle. The unit's own bench showed the
late-burst crossing at 146 cycles against its bound of 162 (200 before).

.. list-table::
   :header-rows: 1

   * - engine
     - cells
     - flops
     - WNS at placement (ps)
   * - r02 (b375b6e)
     - 26,615
     - 6,732
     - +57.3
   * - r03 (f83060f)
     - 25,561
     - 6,310
     - +3.5

Placement now ends on ``u_search.u_stage2.hist_phi2`` into
``u_search.u_stage2.g_extension.u_score.lane_ok``: a 14-bit ripple of full
adders and an OA332 gate (1,055 ps of 1,058 ps). The slack fell although the
RTL got shorter paths, because the synthesis tool now trades its spare time
for area and the placer starts from a netlist with less margin.

The top's placement stage stopped on its own checks: 16 unconstrained
endpoints (``scan_out[0]`` to ``scan_out[15]``), because the engine's chains
were not stitched and its timing view had no arcs to ``scan_out``.
