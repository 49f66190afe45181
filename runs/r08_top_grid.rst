r08: the top's grid meets its drop share
========================================

This run rebuilds the top's power grid from the voltage maps of run r06 and
takes the engine's limits that count each list RAM at its Liberty power
alone. The engine's layout and views are those of run r05. The top was
placed, routed and extracted again on each grid, because the rail stacks
move cells and wires.

Cause
-----

The engine's own sign-off, rerun under the new limits, reads::

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=28.682

An engine draws 28.7 mW where it drew 38.3 mW with 1.2 mW added to each RAM,
and its drop falls from 0.64% and 0.66% to 0.43% and 0.45%. Scaled alone,
the top's 3.02% of run r06 would only fall to about 2.3%, so we read where
its drop builds up.

- The analysis draws an engine's current at the middle of each of its 13 M6
  pin straps per net. In u_engine_4 of run r06, 2.6 mA of each VDD strap ran
  3.5 um east along the 0.288 um M6 to the nearest VDD strap on M7, and
  1.5 mA ran 7.3 um west. That is 12.3 of the 21.2 mV at the engine. M7 over
  the engines held a pair only every 10.8 um, and its phase left the centre
  line 2.5 um from VSS and 3.5 um from VDD. The other 9 mV lay between the
  M6 crossing and the bumps.
- The worst standard cell, clkbuf_9_31__f_clk at (303.2, 37.0), read
  12.3 mV, 11.6 mV of it on its own M1 rail: 21 uA over 8 um of 0.018 um M1
  to the trunk's only M7 pair, at the channel's far edge. The left channel
  was fed the same way, from one pair near its left edge.
- The 25 V1.S.3 markers were the outer cuts of the seven-cut V1 rows under
  the rail straps, which have 5 nm of M2 beyond them.

Fix
---

- Over each engine, M7 holds a pair of 0.544 um straps every 5.4 um, and one
  pair straddles the engine's centre line. In the first attempt (A) the
  pair's straps were 0.544 um apart, as before. In the second (B) they are
  0.096 um apart, as the engine's own M6 pairs, which brings each strap to
  0.32 um from the centre line.
- In the channels and strips, M7 holds two pairs of 0.288 um straps in each
  10.8 um, one just inside the left edge of both vertical channels and one
  just inside their right edge. Only square V6 cuts are allowed under them,
  because pdngen otherwise picks a single bar cut there.
- Each V1 row under a rail strap is reduced to one cut in its middle, as in
  the engine.
- The second trunk pair crossed the seed pins at the bottom edge, and in the
  first routing of attempt A its M5 landing left 9 router markers against
  them. Rail stacks within 0.2 um of a block pin are now removed with their
  fill (one stack here).
- The power stage stops if an engine's nearest VDD or VSS strap on M7 lies
  farther from its centre line than planned. It stopped so once, on a wrong
  offset for the macro grids, before the offset was measured to the centre of
  the first strap, which is VSS.

Results
-------

Drop figures come from ``signoff run --only power,ir``, timing, routing and
DRC from the same run for attempt B. A run of the ir check alone, without the
power check, counted the engines at 0 W (21.5 mW in all), so its drop figures
are not used. The top counted each engine at the 28.68 mW of its own run only
after a whole run of the engine's sign-off, which passed every check but
``record`` (runs/signoff.csv still holds 38.28 mW).

.. list-table:: Run r06 against this run
   :header-rows: 1

   * - figure
     - r06
     - r08 A
     - r08 B
   * - power (sign-off)
     - 327.7 mW
     - 250.9 mW
     - 251.1 mW
   * - VDD drop
     - 3.02% (21.2 mV), u_engine_4
     - 1.32% (9.23 mV), u_engine_4
     - 1.10% (7.72 mV), u_engine_7
   * - VSS drop
     - 2.43% (17.0 mV), u_engine_4
     - 1.15% (8.02 mV), u_engine_6
     - 1.03% (7.23 mV), clkbuf_leaf_342_clk (212.5, 17.3)
   * - worst standard cell, VDD / VSS
     - 12.3 / 13.3 mV, trunk
     - 5.9 / 6.5 mV
     - 6.1 / 7.2 mV, south strip
   * - global route, tightest gcell
     - 123%, 0.1% of the die above 100%
     - 128%, 0.1% above 100%
     - 114%, 0.1% above 100%
   * - detailed route markers
     - 0
     - 0
     - 0
   * - M7 crossings at mid-height, u_engine_0 / 2 / 1
     - 306 / 226 / 211
     - 309 / 219 / 210
     - 300 / 205 / 210
   * - SS setup / FF hold (sign-off)
     - +85.2 / +11.3 ps
     - +68.6 / +9.8 ps
     - +78.1 / +9.2 ps
   * - DRC, V1.S.3 / M4.W.3 (252 of 1,260 windows)
     - 25 / 776
     - 0 / 796
     - 0 / 700

The stage reports of attempt B read::

    cells 65939 (taps and fill 109309)
    SS setup wns 60.3 tns 0.0 hold wns 32.5 tns 0.0
    FF setup wns 298.3 tns 0.0 hold wns 9.8 tns 0.0

and its sign-off run::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           drop/VDD: 1.1031 % (at most 1.3), 7.72 mV at u_engine_7
                      drop/VSS: 1.0329 % (at most 1.3), 7.23 mV at clkbuf_leaf_342_clk
                      pending/drop/VDD, pending/drop/VSS: nothing fails under the pending row
   FAIL  drc          rule/M4.W.3: 700; pending/rule/V1.S.3: nothing fails under the pending row

In attempt B the engine's share of each strap enters M7 through the V6 array
0.32 um from the centre line, so nearly all of the drop at an engine now lies
between M7 and the bumps. The engines of the outer columns read 7.0 to 7.7 mV
on VDD and those of the middle column 4.1 to 4.5 mV, because the middle
column's centre line lies 1 um from a VDD bump and the others 19 to 21 um.
The worst VSS point is a clock buffer in the south strip. Every region of
standard cells now reads under 7.3 mV.

.. image:: r08_top_grid.png

The picture is the final DEF of attempt B drawn at 0.8 um a pixel by
``scripts/layout_image.tcl``, reduced to 64 colours. The M8 and M9 straps
cover most of it.

Open
----

- Timing is worse than in run r06 though it still passes: setup by 7.1 ps
  (+78.1 against +85.2) and hold at FF by 2.1 ps (+9.2 against +11.3). The
  worst setup path moved from seed_ready into the merge root (+68.6 in
  attempt A) to a lane 1 register of the low distributor half
  (``pending[15]``), and the worst hold path runs from a broadcast register
  of the right engine group into a scan input of the middle group. The grid changes placement through its rail stacks, and no path was
  traced to a strap.
- The DRC check samples 252 of 1,260 windows, so V1.S.3 is clear only there.
  No other rule is new. The M4.W.3 markers lie at the engines' edges and
  were not part of this work.
- The pending rows of the drop and of V1.S.3 no longer match a failure and
  fail the sign-off until they are removed.
- The lvs, clocks and electrical checks and flat timing were not run on
  this layout, and the whole sign-off of the top was not run.
