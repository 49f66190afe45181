r18: the left channel run on past the notch
============================================

Layout and sign-off of DR-13's top on commit 9678edf, in a working tree that
kept the engine's build of the same sources. The notch there ends at the left
column's east edge instead of the middle column's west edge, so the left
channel runs on along the notch's inner edge to the top strip, and lanes 0
and 1 enter on that edge just above its corner. Nothing else changed from
the sources of r15 with oldest-first merging (a00e65e).

Cause
-----

In r15 and in the layout of a00e65e two pins failed slew at sign-off::

  slew/func/SS  fail  2 pins over; worst wire14248/A 0.3629 ns (at most 0.32),
                u_lane_pipe_low.stages[1][31]$_DFF_P_/D 0.3255 ns (at most 0.32)

Both nets run between the left channel and the north strip. With the notch
taking the left column and its channel, the channel met the gap and the
strip only at the notch's corner, so these nets crossed both engine rows on
M7, about 170 um with no site for a buffer (r16). Gap buffers did not route
(r16). The placer still draws lanes 0 and 1 into the north strip, because
they feed the upper row, so the fix is a path for them that stays in a
channel.

Fix
---

The notch now ends at the left column's east edge (``geometry.tcl``), so the
notch is 156.924 um wide instead of 168.912 um. The left channel keeps its
rows where it passes the gap, the scan-enable tree's line in it runs up to the
strip, and the rail stacks beside the notch pins are removed up to 1.7 um east
of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a00e65e
     - r18
   * - global route overflow (tracks)
     - 713
     - 123
   * - detailed route, first pass markers / time
     - 9,004 / 480 s
     - 1,195 / 51 s
   * - driver and load pairs over 110 um apart (final database)
     - 362 (longest 228.7 um)
     - 118 (longest 166.6 um)
   * - worst slew at sign-off (limit 320 ps)
     - 362.9 ps, failed
     - 199.5 ps
   * - top setup SS / hold (sign-off)
     - not signed off
     - +105.1 / +10.6 ps
   * - top drop VDD / VSS (limit 1.3%)
     - not signed off
     - 0.73 / 0.76%

The top's sign-off passed every check of the design, DRC on 310 of 1,550
windows included, in 7,806 s for DRC under load. It failed ``levels`` and
``record`` only: the engine's own run was written to a folder of its own, where
``levels`` does not look for it, and the figures differ from the recorded
ones of r17, which belong to the engine without the jump. The engine's own
run passed every check but ``record`` (setup +22.2 ps, hold +9.1 ps). Both
are properties of a working-tree run, and a release run on a clean checkout
settles them (r19).

The worst drop of the die now lies in the rows beside the lane 0 and 1 pins,
where the stacks were removed::

  drop/VDD pass 0.72986 % (at most 1.3), 5.11 mV at clkbuf_leaf_44_clk (157.518, 196.29)
  drop/VSS pass 0.75971 % (at most 1.3), 5.32 mV at clkbuf_leaf_44_clk (157.518, 196.02)

.. image:: r18_top_placed.png
   :alt: the placed top of run r18, with the left channel running up beside the notch to the top strip

What failed or went unchecked
-----------------------------

- A review of the change found that lanes 0 and 1 no longer entered on the
  notch's lower edge, that the notch's width fell to 31.7% of the box against
  about 35%, that the hand-off abstract obstructed the lane pins' strip, and
  that the drop in the pin rows had no figure (DR-35 to DR-40). Run r19 carries
  the fixes. The notch's width stays open (DR-36).
- The scripts of ``make signoff`` (floorplan, scan, shift simulation,
  four-state check, flat timing, measures) passed on this build. Flat
  timing read +15.3 ps setup at SS inside an engine.
