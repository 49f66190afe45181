r20: the top on the order-free clusterer's engine, and the west strip
=====================================================================

Layout of commit 88424e3 (the order-free clusterer of DR-14 with DR-23's
crossing tag) in a working tree, then of the same sources with two changes
to the top's scripts. The engine's outline is sized from its synthesized
cell area for 52% utilization, and the top's grid follows the engine, so
both grew without a change to the floorplan scripts.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (05d0dcb)
     - r20
   * - engine synthesized cells
     - 30,946
     - 41,287
   * - engine die (um)
     - 156.924 by 79.65
     - 176.148 by 89.37
   * - engine utilization, final database
     - 51.7%
     - 51.3%
   * - top box (um)
     - 494.748 by 302.4
     - 551.988 by 331.56
   * - notch (um), share of width and height
     - 156.924 by 109.62, 31.7% and 36.2%
     - 176.148 by 119.34, 31.9% and 36.0%
   * - engine setup / hold at SS, flow report
     - 
     - +19.4 / +29.8 ps (FF hold +9.4 ps)

The bump points of the sign-off configuration were written again from the
new top's final DEF (238 VDD and 216 VSS bumps).

Slew on a lane 0 input
----------------------

The sign-off's timing checks on the first routed top failed one pin::

  fail slew/func/SS: 1 pins over; worst input11377/A 0.5526 ns (at most 0.32)

``input11377`` is the port buffer of ``lane0_data[9]``. The placer had put 49
of the 64 lane 0 and 1 port buffers beside the notch's corner, on the far
side of engine 4 from their port stage in the spine, so each lane wire
crossed that engine twice. The clock-tree stage now holds those buffers in
the port stage's region in the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - first top
     - buffers in the spine
   * - global route overflow (tracks)
     - 483
     - 57
   * - worst slew at sign-off (limit 320 ps)
     - 552.6 ps, failed
     - 287.1 ps
   * - setup / hold at sign-off, worst corner
     - +115.0 / +9.3 ps
     - +156.1 / +9.6 ps
   * - detailed route time
     - 356 s
     - 85 s

The floorplan, scan, measures and flat-timing scripts passed on both. Flat
timing read +19.42 ps setup at SS and +9.38 ps hold at FF.

The west strip (DR-36)
----------------------

A strip along the lower band's west edge, under the notch, widens the box
without moving the left channel. At 26.352 um (the derivation gives 26.23 um,
rounded up to the pin grid) the notch takes 35.0% of the width, and a top
strip of 48.06 um would give 40.0% of the height. The AHB slave, the reset
synchronizers and the crossing-number port stage, which enter on that edge,
were held in the strip. Each variant was placed and globally routed, and
stopped there.

.. list-table::
   :header-rows: 1

   * - variant
     - notch share (width / height)
     - setup after placement
     - global route overflow
   * - 48.06 um top strip, the configuration master also in the strip
     - 35.0 / 40.0%
     - +97.1 ps
     - 7,048 tracks
   * - 25.92 um top strip, the same units
     - 35.0 / 36.0%
     - +145.0 ps
     - 2,121 tracks
   * - configuration master left free, lane port buffers in the spine
     - 35.0 / 36.0%
     - +90.7 ps
     - 1,559 tracks
   * - no strip, lane port buffers in the spine (as built)
     - 31.9 / 36.0%
     - 
     - 57 tracks

The taller top strip drew 872 registers of the lane 0 and 1 distributor half
and a merge node into it, which loaded the left channel beside engine 4. With
the configuration master in the west strip, its bus and the counter reads
crossed into the spine at the strip's east edge, at 135 to 144% of capacity.
Even with only the register bridge crossing there, the overflow was 27 times
that of the layout without the strip. The strip was taken back out, and
DR-36 stays open.

Not checked on these layouts: the static drop, DRC, LVS and antennas, which
the release run reads (r21). The rail pair offsets of the power script are
taken modulo the strap pitch, which would misplace one channel's pair if the
columns moved, as they did in the trials.

.. image:: r20_west_strip_placed.png
   :alt: the placed top of the third west strip trial, with the strip under the notch on the left edge
