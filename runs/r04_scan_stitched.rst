r04: scan chains stitched, the top through its checks
=====================================================

The chains are now stitched by location right after global placement: two
chains of 3,155 flops in the engine, and at the top sixteen clk chains of 673
or 672 of the top's own flops, each ending in one engine chain, and one chain
of the 136 fabric_clk flops.

The top's placement stage then stopped on the supply check::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 3 part(s) with 4 cell and 0 block pins.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The four cells sat in the row just under the notch, left of its inner corner.
That row's upper rail lies on the notch edge, where the straps end, so no via
reached it there. The row is now cut back to start at the inner corner.

The top then missed 28 ps on ``u_engine_3`` to ``scan_out[7]``, the chain end
of the upper-row engine, 300 um from the scan pins on the left edge. In func
the scan ports carry nothing, so their budget there is now a tenth of the
period (half in shift).

.. list-table::
   :header-rows: 1

   * - level
     - WNS / TNS (ps), before
     - WNS / TNS (ps), after
   * - engine
     - +3.5 / 0 (unstitched)
     - +13.1 / 0
   * - top
     - stopped on its checks
     - -26.8 / -26.8

The top's worst path is now the read of lane 1's FIFO into its output word in
``u_dist_low``: 32 entries spread over the channel, a chain of rebuffered OR
gates and an AND5 driving 26 fF with a 422 ps slew. It is within the 5% that
this stage allows and stays open for the clock tree and routing.

Also run on this state: the shift simulation on the engine netlist (both
chains, 3,411 cycles), the scan check at both levels, and the equivalence of
the placed, stitched engine netlist against the RTL (proved in 9 s).
