r07: the top's scan enable tree, and repair only where a limit is broken
=========================================================================

This run takes the top from the synthesized netlist of run r06 to an
extracted layout, on the engine's hand-off views of run r05, with two
changes to the top's flow: the placement stage builds a tree for
``scan_en``, and repair no longer buffers nets against crosstalk. The layout
was then judged by the sign-off checks of slack and electrical limits
(``signoff run signoff/spoleto_tsu.toml --only slack,electrical``).

Cause
-----

The routed top of run r06 held 28,938 buffers among 65,786 cells, and 25,245
of them came from repair. On the global routes alone, the slew and load
repair inserted 13,735 buffers in 12,768 nets, and all but a few of those nets
ran into or over an engine and were buffered against switching neighbours.
No limit of the design asks for that. Setup slack at SS on the global
routes went from +20.8 ps before the repair to -34.6 ps after it, and run
r06 put the cost at 92 ps of the final setup slack.

``scan_en`` had no tree of its own, so repair built one by its own rules:
1,508 buffers in chains up to 36 deep. Case analysis holds ``scan_en`` in
both modes, so the flow's timer checked no limit on those nets. The nets that
reached the lane 0 and 1 port stage round the notch were seen only at
sign-off, at 0.82 ns when the crosstalk repair was left out.

Fix
---

- The placement stage builds the scan enable tree of the plan's section
  Scan enable tree, once the scan chains are stitched and the flops are
  legalized: a root at the pin, 53 taps along the centre lines of the spine,
  the channels and the strips, and 491 leaves of at most 32 flops. The later
  repairs leave it alone.
- The repair's cure of nets into and over the engines is turned off in the
  placement, clock-tree and routing stages (see ``tools/README.rst``).
- Each of those stages writes the timer's list of slew, load and fanout
  violations and runs the slew and load repair only when that list is not
  empty.
- Each stage lifts the case analysis on ``scan_en`` at its end and reports
  the tree's slews and its latest arrival, and the routing stage counts the
  buffers by kind.
- With the crosstalk cure off, timed global placement put inverter pairs on
  ``scan_en`` and on the scan port nets. The stitch stopped on them
  (``u_engine_0/scan_in[0] is not driven from a port``), and so did the
  tree's own check (``scan_en already drives rebuffer674 (INVx4_ASAP7_75t_R)``).
  These nets are now held through global placement.
- The tree's first build also stopped on a flop that global placement had
  left over ``u_engine_0`` (``scan_en load u_ahb.phase_valid$_DFFE_PP_/SE at
  (2.012, 74.636) lies in no channel or strip``). The flops are now legalized
  before the tree is built.

Results
-------

The stage reports read::

    reports/scan_enable.rpt
    north_west    5 taps  29.3 um apart   2497 loads  1 engine pins, widest leaf  21.4 um
    scan enable tree: 11069 loads, 1 root, 53 taps, 491 leaves

    reports/route_scan_enable.rpt
    scan enable tree: 545 buffers, largest fanout 34, worst slew 168.4 ps at u_dist_low.g_lane\[1\].u_lane.u_fifo.storage\[30\]\[3\]$_DFFE_PP_/SE
    latest arrival 1078.6 ps after the pin at u_dist_low.g_lane\[0\].u_lane.u_fifo.storage\[31\]\[1\]$_DFFE_PP_/SE
    no slew, load or fanout violation with scan_en free

    reports/route_buffers.rpt
    repair 2033
    hold 1607
    clock_tree 385
    scan_enable_tree 545
    ports 329

    reports/final.rpt
    cells 45750 (taps and fill 100296)
    SS setup wns 140.1 tns 0.0 hold wns 29.7 tns 0.0
    FF setup wns 319.0 tns 0.0 hold wns 9.6 tns 0.0

The list of violations before repair held 218 slew and 14 load violations at
placement and 12 slew violations after the clock tree, so the repair ran in
those stages. On the global routes the list was empty, and the repair did
not run there. The sign-off run ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 73 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 73 s
           note: timed by the project's Liberty views as given, not flat: tsu_engine
   figures: period_ns=1.134 setup_slack_ns=0.15047 hold_slack_ns=0.009192

.. list-table:: Run r06 against this run (slack in ps)
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - buffers after routing (cells, taps and fill left out)
     - 28,938 (65,786)
     - 4,899 (45,750)
   * - repair buffers
     - 25,245
     - 2,033
   * - hold buffers
     - 1,450
     - 1,607
   * - clock tree buffers
     - 502
     - 385
   * - scan enable tree buffers
     - 1,508, made by repair, up to 36 deep
     - 545 (1 root, 53 taps, 491 leaves), 21 deep
   * - port buffers
     - 233
     - 329
   * - placement, SS setup WNS (ideal clocks), cell area
     - +2.6, 89,299 um2
     - +110.5, 87,828 um2
   * - global route, SS setup WNS before and after repair
     - +20.8, -34.6
     - -64.0, +90.6
   * - global route overflow
     - 271 tracks, tightest gcell 123%
     - 10 tracks, tightest gcell 101%
   * - detailed route markers
     - 0 after six rounds
     - 0 after eight rounds, in 15 s
   * - sign-off, func SS setup / hold
     - +85.2 / +26.4
     - +150.5 / +28.6
   * - sign-off, func FF setup / hold
     - +295.0 / +11.3
     - +326.0 / +9.2
   * - sign-off, shift SS setup / hold
     - +4,183.2 / +26.4
     - +4,264.8 / +28.6
   * - sign-off, shift FF setup / hold
     - +4,544.7 / +11.3
     - +4,572.4 / +9.2
   * - sign-off, worst slew (limit 320 ps)
     - 239 ps at ``load_slew18468/A``
     - 245 ps at ``remap8829/B``
   * - sign-off, worst load
     - 3.47 fF of 23.04 fF
     - 13.94 fF of 23.04 fF
   * - flat timing (``make flat-timing``), func SS setup / hold
     - +31.0 / +26.9
     - +31.0 / +29.7
   * - flat timing, func FF setup / hold
     - +285.9 / +10.1
     - +321.0 / +9.6

The r06 buffer counts were read from its final database by the same names,
with the ``scan_en`` tree traced through buffers from the pin. The sign-off
and flat timing figures of this run were read on the layout that the flow
of commits e0569cf and 1de01d3 made. The flow at 6ce117f, which only adds
the two reports, gives the same placed, routed and final DEF files. The
extracted reading of the tree (157.6 ps, 1.01 ns) came from the same tree
report run in a session on the final database and its SPEF. The scan check
(``make check-scan-top``) passes with every scan enable reached through
buffers, and the shift simulation (``make scan-sim-top``) passes all 17
chains. The floorplan check of the top misses no target.

.. image:: r07_top_final.png

The picture is the final DEF drawn at 0.8 um a pixel by
``scripts/layout_image.tcl``, reduced to 64 colours. The dense M8 and M9
straps cover most of it, and the tree does not show.

Open and unchecked
------------------

- Only the slack and electrical checks of sign-off ran on this layout. The
  static drop, DRC, equivalence and the rest were not run, so the misses of
  run r06 (drop, M4.W.3 and V1.S.3, the engines' scan inputs) are neither
  confirmed nor cleared. The routing changed, so the DRC count will change.
- Neither Liberty nor the SDC limits fanout, so sign-off judged no fanout.
  The tree's largest fanout is 34.
- Hold at FF fell from +11.3 to +9.2 ps at sign-off and is the smallest
  margin of the run. The hold buffers rose by 157.
- No check times the tree, because case analysis holds ``scan_en`` in both
  modes. Its latest arrival (1.08 ns on the global routes) is a rule for the
  tester in the plan and is read only by the stage reports.
- The tree is kept from repair. If a later floorplan or placement breaks a
  limit on it, only its stage report and sign-off will show that.
- The latest SE pins are flops of the lane 0 and 1 FIFOs, which global
  placement put in the north strip, far from their half's channel. That
  placement was not looked into.
