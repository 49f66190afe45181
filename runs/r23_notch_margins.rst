r23: the notch at the link receiver's share, with empty margins
===============================================================

The top's layout through routing and the final database, on 6ebf9b6 in a
working tree whose engine build is that of r22 (the engine is unchanged).
Sign-off was not run on this build. The release run r24 repeats it from a
clean checkout.

Cause
-----

The requirements give the link receiver a corner of the top's bounding box,
about 35% of its width and 40% of its height. The engine grid alone gave
31.9% and 36.0% (DR-36). The trials of r20 filled a west strip under the
notch with the AHB slave, the reset synchronizers and the crossing-number
port stage, and each of them overflowed global routing at the strip's mouth
into the spine or at the foot of the left channel.

Fix
---

The geometry script now derives two margins from the shares in the
settings, and the floorplan stage removes the rows in them:

- a west strip of 26.784 um under the notch (26.42 um rounded up to the
  engine pin grid), for 35.0% of the width;
- a north margin of 22.14 um (82 rows) above the top strip, right of the
  notch, for 40.0% of the height.

Every cell of the top is placed where it stood without the margins. The
left-edge pins keep their height and cross the west strip on their own
wires. The scan-enable root and the spine's tap line start at the strip's
east edge, the lane 2 and 3 pins stay beside the top strip, and the bump
points were written again for the new die. The floorplan check now wants
each share no more than half a point under the requirement, measures the
top strip from the rows, and refuses a DEF without rows.

::

  die 579.906 x 353.700 um, notch 203.202 x 141.480 um (35.0% of the width, 40.0% of the height)
  channels 11.934 (vertical) 11.880 (spine), strips 21.600 (south) 25.920 (north), margins 26.784 (west) 22.140 (north)
  82 rows removed from the north margin, 782 rows cut back to the west strip's edge

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (f2def09)
     - r23 (6ebf9b6)
   * - notch share, width / height
     - 31.9% / 36.0%
     - 35.0% / 40.0%
   * - bounding box / die area
     - 553.122 by 331.56 um / 162,339 um²
     - 579.906 by 353.7 um / 176,364 um²
   * - worst setup slack after placement
     - +93.6 ps
     - +170.1 ps
   * - global route overflow, final (tracks)
     - 167
     - 35
   * - detailed route violations
     - 0
     - 0
   * - setup / hold at SS, final database
     - +152.5 / +19.3 ps
     - +91.0 / +30.7 ps
   * - setup / hold at FF, final database
     - +321.9 / +5.4 ps
     - +325.3 / +10.5 ps
   * - cells (final)
     - 48,092
     - 48,342

The final global route's overflow lies in the spine just west of the left
channel (x 194 to 197 um), at the lane 0 and 1 port stage, by two tracks at
most per edge::

  M4     1327945   311501   23.46%   1 /  0 / 10
  M6      969190   191915   19.80%   1 /  0 / 14
  Total  9532420  1339927   14.06%   3 /  1 / 35

The worst setup path of the final database is inside the lanes 0 and 1
half (``u_lane_pipe_low.stages[3][62]`` to ``u_dist_low.g_lane[1].u_lane.pending[15]``,
+91.0 ps). With no cell moved by the margins, we take the 61 ps loss
against r22 for the spread of placement between layouts, which r20 also
saw. The worst hold path is ``haddr[9]`` into the AHB slave at FF,
+10.5 ps.

.. image:: r23_top_placed.png
   :alt: the placed top with the empty west strip under the notch and the empty north margin

The layout checks of the sign-off were then run on this build alone
(``--only`` placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc and constrained), and
all passed::

  figures: die_area_um2=2.0511e+05 core_area_um2=1.8339e+05 cell_area_um2=7750.1 wire_length_um=7.5192e+05 power_mw=22.34 period_ns=1.134 setup_slack_ns=0.097746 hold_slack_ns=0.011216 timed_endpoints=49076
  SIGNOFF PARTIAL spoleto_tsu (not signed off): 15 passed; not applicable: antenna; not run: lock, design, ...

DRC found no violation. The drop check of that run read 0.47% on VDD and
0.64% on VSS, but the build held no sign-off run of the engine, so the eight
engines drew no current in it (``macro_power_mw`` 0 against 281.8 mW in
r22). Those two figures are therefore not a measure of the die, and the
drop is read in r24.
