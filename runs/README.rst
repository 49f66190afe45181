Runs
====

Each row is one run of the flow on a committed state of the sources. Slack is
setup at the slow corner (SS) in ps, with the 5% OCV derates and the 10% SRAM
derate of the constraints. Before the clock tree the clocks are ideal and the
wires are estimated. Area is the cell area reported by the placer, macros
included. A record below each run that decided something gives the paths and
the fix.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - b375b6e
     - engine
     - synthesis
     - -72
     - 
     - 
     - 
     - 
     - 4,619
     - `r01_first_synthesis`_
   * - r01
     - b375b6e
     - top
     - synthesis
     - -51
     - 
     - 
     - 
     - 
     - 5,534
     - `r01_first_synthesis`_
   * - r02
     - b375b6e
     - engine
     - global placement
     - +57.3
     - 0
     - not timed
     - 
     - 
     - 
     - `r02_first_placement`_
   * - r02
     - b375b6e
     - top
     - global placement
     - +33.0
     - 0
     - not timed
     - 
     - 
     - 
     - `r02_first_placement`_
   * - r03
     - f83060f
     - engine
     - global placement
     - +3.5
     - 0
     - not timed
     - 
     - 
     - 5,143
     - `r03_search_pipeline`_
   * - r03
     - f83060f
     - top
     - global placement (stopped by its checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - `r03_search_pipeline`_
   * - r04
     - 13a58b5
     - engine
     - global placement, scan stitched
     - +13.1
     - 0
     - not timed
     - 
     - 
     - 5,133
     - `r04_scan_stitched`_
   * - r04
     - 13a58b5
     - top
     - global placement, scan stitched
     - -26.8
     - -26.8
     - not timed
     - 
     - 
     - 88,805
     - `r04_scan_stitched`_
   * - r05
     - 714f386
     - engine
     - sign-off (SIGNOFF PASS)
     - +44.3
     - 0
     - +9.0
     - 0
     - 0
     - 4,574
     - `r05_engine_layout`_
   * - r06
     - 7fc63e2
     - top
     - sign-off (open: drop, DRC, equivalence of the engines' scan inputs)
     - +85.2
     - 0
     - +11.3
     - 271 tracks (0.1%)
     - 801
     - 
     - `r06_top_routing`_
   * - r07
     - 6ce117f
     - top
     - sign-off, slack and electrical only
     - +150.5
     - 0
     - +9.2
     - 10 tracks
     - not run (0 router markers)
     - 87,828
     - `r07_top_buffers`_
   * - r08
     - b273907
     - top
     - routed; power, drop, slack, routing and DRC of the sign-off
     - +78.1
     - 0
     - +9.2
     - 0.1% of the die, tightest 114%
     - 700 (M4.W.3)
     - 
     - `r08_top_grid`_
   * - r09
     - 1771a12
     - engine
     - sign-off from a clean checkout (SIGNOFF PASS)
     - +37.3
     - 0
     - +8.7
     - 0
     - 0
     - 4,993
     - `r09_release`_
   * - r09
     - 1771a12
     - top
     - sign-off from a clean checkout (FAIL: drop, slew; goal open)
     - +74.7
     - 0
     - +6.0
     - 688 tracks at global route, 0 after detailed
     - 0
     - 
     - `r09_release`_
   * - r10
     - 845d45b
     - top
     - ECO stage; electrical, slack, routing, power and drop only
     - +59.9 (flow)
     - 0
     - +6.8 (flow)
     - 
     - 0 router markers
     - 
     - `r10_eco_bumps`_
   * - r11
     - d52745f, 10e6687
     - top
     - sign-off in the working build (engines at 0 W); ECO on extracted wires
     - +152.8
     - 0
     - +4.0
     - 
     - 0
     - 
     - `r11_notch_eco`_
   * - r12
     - 26e80a0
     - both
     - sign-off from a clean checkout (engine PASS, top OPEN on drop)
     - +37.3 / +152.3
     - 0
     - +8.7 / +4.0
     - 
     - 0
     - 
     - `r12_release`_
   * - r13
     - 4e8097f
     - both
     - sign-off from a clean checkout (both levels SIGNOFF PASS)
     - +37.3 / +75.3
     - 0
     - +8.7 / +9.2
     - 
     - 0
     - 
     - `r13_release`_
   * - r14
     - 113e599
     - both
     - sign-off from a clean checkout, stopped (engine PASS, top FAIL: slew, 1 pin)
     - +22.2 / 
     - 0
     - +9.1 / 
     - 
     - 0 router markers (377 before the strap clearance)
     - 
     - `r14_dr13_top`_
   * - r15
     - 97ab5bb
     - top
     - layout from a clean checkout and the electrical check (FAIL: slew, 2 pins)
     - +84.9 (flow)
     - 0
     - +8.5 (flow)
     - 
     - 0 router markers
     - 
     - `r15_dr13_eco`_
   * - r16
     - 1a2b8dc
     - top
     - detailed route of trial a of nine, none closed
     - +109.1 (global routes)
     - 0
     - +9.4 (FF, global routes)
     - 
     - 2 router markers at the notch's corner
     - 
     - `r16_dr13_gap`_
   * - r17
     - c88628c
     - both
     - sign-off from a clean checkout (PASS at both levels)
     - +37.3 engine, +90.3 top
     - 0
     - +8.7 engine, +9.5 top
     - 
     - 0
     - 
     - `r17_release`_

   * - r18
     - 9678edf
     - top
     - sign-off in a working tree (every design check passed; levels and record not applicable there)
     - +105.1
     - 0
     - +10.6
     - 123 tracks
     - 0
     - 
     - `r18_notch_channel`_
   * - r19
     - 05d0dcb
     - both
     - sign-off from a clean checkout (PASS at both levels)
     - +22.2 engine, +88.0 top
     - 0
     - +9.1 engine, +6.8 top
     - 1,091 tracks (top)
     - 0
     - 
     - `r19_release`_
   * - r20
     - 88424e3
     - both
     - route, sign-off timing (slew fail, then pass); west strip to global route
     - +19.4 engine, +156.1 top
     - 0
     - +9.4 engine, +9.6 top
     - 483, then 57 tracks (top); 1,559 to 7,048 with the strip
     - 0
     - 
     - `r20_engine_growth`_
   * - r21
     - bdba9ea
     - both
     - sign-off from a clean checkout (engine FAIL on mutants, top FAIL on levels alone)
     - +34.5 engine, +153.0 top
     - 0
     - +10.2 engine, +6.3 top
     - 167 tracks (top)
     - 0
     - 
     - `r21_release`_
   * - r22
     - f2def09
     - both
     - sign-off from a clean checkout (SIGNOFF PASS at both levels; search-bound fails)
     - +34.5 engine, +153.0 top
     - 0
     - +10.2 engine, +6.3 top
     - 167 tracks (top)
     - 0
     - 
     - `r22_release`_
   * - r23
     - 6ebf9b6
     - top
     - final database in a working tree, no sign-off (notch 35.0% / 40.0%)
     - +91.0
     - 0
     - +10.5 (FF)
     - 35 tracks
     - 0 (router)
     - 176,364
     - `r23_notch_margins`_
   * - r24
     - 716e5d8
     - both
     - sign-off from a clean checkout (SIGNOFF PASS at both levels; search-bound fails)
     - +34.5 engine, +97.7 top
     - 0
     - +10.2 engine, +11.2 top
     - 35 tracks (top)
     - 0
     - 15,766 engine, 176,364 top
     - `r24_release`_
   * - r25
     - 2d92d06
     - both
     - release 1.0 from a clean checkout with the release bars (SIGNOFF PASS at both levels; search-bound and the top's GDS extent in the hand-off QA fail)
     - +34.5 engine, +157.0 top
     - 0
     - +10.2 engine, +11.3 top
     - 55 tracks (top)
     - 0
     - 15,766 engine, 176,364 top
     - `r25_release`_
   * - r26
     - 7eec964
     - both
     - release 1.1 from a clean checkout with the release bars (SIGNOFF PASS at both levels; search-bound and the top's GDS extent in the hand-off QA fail)
     - +28.4 engine, +27.9 top
     - 0
     - +8.2 engine, +9.8 top
     - 26 tracks (top)
     - 0
     - 15,766 engine, 176,364 top
     - `r26_release`_
   * - r27
     - 59f9ebc
     - both
     - release 1.2 from a clean checkout with the release bars (SIGNOFF PASS at both levels; search-bound and the top's GDS extent in the hand-off QA fail)
     - +30.6 engine, +73.6 top
     - 0
     - +8.5 engine, +12.6 top
     - 50 tracks (top, working-tree build of the same sources)
     - 0
     - 15,766 engine, 176,364 top
     - `r27_release`_
   * - r30
     - a7e70f8
     - both
     - release 1.3 from a clean checkout with the release bars (SIGNOFF PASS at both levels; search-bound and the top's GDS extent in the hand-off QA fail)
     - +63.0 engine, +105.5 top
     - 0
     - +8.4 engine, +9.2 top
     - 22 tracks (top)
     - 0
     - 15,766 engine, 176,364 top
     - `r30_release`_

   * - r31
     - 57aab34
     - both
     - release 1.4 from a clean checkout with the release bars; the engine reads SIGNOFF FAIL (mutants, 26 of 30 after the run's test changes, and the record check against release 1.3's file); the top's run was stopped after 25 passed checks, with DRC and mutants unfinished
     - +34.7 engine, +54.4 top
     - 0
     - +8.9 engine, +6.7 top
     - not read
     - 0 (engine; the top's not seen)
     - 22,141 engine, 278,355 top
     - `r31_release`_

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_first_placement: r02_first_placement.rst
.. _r03_search_pipeline: r03_search_pipeline.rst
.. _r04_scan_stitched: r04_scan_stitched.rst
.. _r05_engine_layout: r05_engine_layout.rst
.. _r06_top_routing: r06_top_routing.rst
.. _r07_top_buffers: r07_top_buffers.rst
.. _r08_top_grid: r08_top_grid.rst
.. _r09_release: r09_release.rst
.. _r10_eco_bumps: r10_eco_bumps.rst
.. _r11_notch_eco: r11_notch_eco.rst
.. _r12_release: r12_release.rst
.. _r13_release: r13_release.rst
.. _r14_dr13_top: r14_dr13_top.rst
.. _r15_dr13_eco: r15_dr13_eco.rst
.. _r16_dr13_gap: r16_dr13_gap.rst
.. _r17_release: r17_release.rst
.. _r18_notch_channel: r18_notch_channel.rst
.. _r19_release: r19_release.rst
.. _r20_engine_growth: r20_engine_growth.rst
.. _r21_release: r21_release.rst
.. _r22_release: r22_release.rst
.. _r23_notch_margins: r23_notch_margins.rst
.. _r24_release: r24_release.rst
.. _r25_release: r25_release.rst
.. _r26_release: r26_release.rst
.. _r27_release: r27_release.rst
.. _r30_release: r30_release.rst
.. _r31_release: r31_release.rst
