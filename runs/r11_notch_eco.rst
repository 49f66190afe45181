r11: drop at the notch and slew on extracted wires
==================================================

Runs in the working build on the r09 sources with the layout changes of
d52745f and 10e6687, the top's sign-off once in full and the ECO stage
twice. These decided the fixes that the release run r12 carries.

Drop at the notch
-----------------

In r10 the worst cells of the die were the lane 2 and 3 input buffers at
the west end of the north strip (12.2 mV on VDD, 16.0 mV on VSS). The
lane pins stand on the notch's east edge, so the rail stacks of the
periodic VDD strap at x = 162.28 um are taken out beside them, and the next
VSS strap stands at 170.04 um. Those rows were fed from one end over 8 um.
One more M7 pair, its VSS strap centred 1.7 um east of the pins' end
(163.98 um), now feeds them, and pdngen cuts it at the engines like the
others.

::

  Worstcase IR drop: 8.04e-03 V    Percentage drop  : 1.15 %    (VDD)
  Worstcase IR drop: 8.14e-03 V    Percentage drop  : 1.16 %    (VSS)

This full sign-off counted the engines at 0 W, because the engine's own
report in the working build was older than its GDS (``levels`` failed), so
these figures leave out the engines' current. The release run judges the
drop with it.

Slew on extracted wires
-----------------------

The same run read 4 pins over 320 ps at SS (worst ``load_slew9922/A``,
366 ps), where the ECO stage had found none. On that net the router's own
extraction gives 313 ps and the sign-off's 366 ps, 17% more, on the same
wires. The ECO stage now holds slew to 256 ps (80% of the limit).

With that limit, repair_design on the global-route estimate left all 27
misses in place over three rounds, since the estimate does not see the
detours. The router's own repair on extracted wires (a hook in tools/, see
tools/README.rst) took them to 0 in three rounds and 18 s, and keeps a
round only if it gains. In the flow (working build at 10e6687) the ECO log
reads::

  eco: 27 slew and load violations on the extracted routes
  Round 1 kept: setup slack 148.188, total 0.000, hold slack 5.032, pins at or over limits 3.
  Round 3 kept: setup slack 148.188, total 0.000, hold slack 5.032, pins at or over limits 0.
  eco: 0 slew and load violations left

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - top drop VDD / VSS (engines at 0 W in r11)
     - 1.74 / 2.28%
     - 1.15 / 1.16%
   * - slew pins over 320 ps at SS
     - 5
     - 4 (ECO on estimates), 0 by the router's extraction after the new ECO
   * - top setup SS / hold FF
     - 
     - +152.8 / +4.0 ps
   * - top DRC markers
     - 0
     - 0

Not taken: DR-13 with the grown engine
--------------------------------------

The forward jump of DR-13 (branch only) grows the engine to about 156.9 by
79.7 um at 52%. With it the engine's flow reports +15.3 ps of setup at SS,
but the top's detailed route ends with 102 markers (50 shorts on M7, 19 on
M6, 10 V6 cut spacing), along the engines' lower edges and near the notch,
and the ECO stage's extraction stops on the shorts. The change was taken
back out of main for this release. Traced afterwards on a branch: the taller
engine put an M8 strap across the middle row's south edge, so the spine's
rail strap ran to 0.072 um of the engine, and crossings coming down from M7
there had no legal landing. Kept 0.54 um off the engines' north and south
edges, the straps let that top route to 0 markers. That fix is not on main.

.. image:: r11_top_final.png
   :alt: the routed top of the working build with the notch pair
   :width: 400
