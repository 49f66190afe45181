r16: DR-13's top, nets across both engine rows
===============================================

Trial layouts of the top with DR-13's engine (156.924 by 79.65 um), on the
sources of r15 with the changes below, to fix the two pins that failed slew
at sign-off in r15. None of them closed the detailed route, so none reached
the sign-off. The flow state of the last trial is commit 1a2b8dc on the
branch that holds DR-13. Main keeps the sources of r13.

Cause
-----

Both failing nets run between the band below the notch and the north strip.
Their drivers and loads, read from the r15 database::

  net10738  load_slew11574 (166.1, 146.9)  ->  u_lane_pipe_low.stages[1][31] D (169.0, 277.6)
  net4690   rebuffer4690   (202.7, 279.2)  ->  wire14248 A (166.3, 177.7)

The left channel meets the gap between the middle and upper rows only at the
notch's corner, diagonally, so a net from the channel to the north strip goes
down to the spine and up over ``u_engine_6`` and ``u_engine_3`` on M7, with no
site for a buffer between. In r15's placement 26 to 28 of the 64 bits of each of
the lane 0 and 1 pipeline stages 1 to 3 and 688 distributor cells of lanes 0
and 1 stood in the north strip, and in its final database 368 driver and load
pairs lay more than 110 um apart. On the same wires the sign-off's extraction gave 325.5 ps where the
router's gave 217.2 ps (net10738), since its networks have fewer nodes (86
lines in its SPEF against 473 for this net, with the same total
capacitance and resistance).

Trials
------

Each trial keeps the gap's rows, closed to global placement, and in most a
buffer in the gap drives the far pins of every net between the two bands
(about 340 nets), which halves the M7 span.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - first pass
     - end of detailed route
   * - a
     - gap buffers below their far pins, clamped 1.08 um from the corner
     - 10,156
     - 2 shorts at the notch's corner (M6, M7)
   * - b
     - gap buffers halfway across, 5.4 um from the corner
     - 22,468
     - stopped, 708 tracks of global overflow
   * - c
     - as a, 2.7 um from the corner
     - 23,115
     - stopped, not falling
   * - d
     - as a, with all four lane 0 and 1 stages held at the channel mouth
     - 14,345
     - 208 markers at the junction of the left channel and the spine
   * - e
     - as a, with a second detailed route call
     - 10,156
     - 1 to 2 markers, not falling
   * - f
     - as a, with the corner closed 1.0 um on every layer
     - 17,381
     - stopped, not falling
   * - g
     - no placement buffers; gap buffers in the ECO stage for nets over 200 ps
     - 20,165
     - stopped, not falling
   * - h
     - as a, with the corner's markers routed again in the ECO stage
     - 10,156
     - 2 markers moved to M2 and M3 (0.1 um keep-out on their layer) or kept
       on M6 and M7 (0.4 um on every layer)
   * - i
     - as a, scan-enable tree legalized before the gap opens, corner closed
       above M1
     - 13,372
     - router stopped at 5,228

Trial a's route gave +109.1 ps setup at SS and +9.4 ps hold at FF on the
global routes, against +57.1 and +9.3 ps in r15. Its markers::

  Short  net:scan_enable_leaf_69_out inst:u_engine_6        (168.912, 191.168) - (169.067, 191.200) M6
  Short  net:scan_enable_leaf_69_out net:gap_repeater_7_out  (169.024, 191.157) - (169.056, 192.939) M7

``scan_enable_leaf_69`` is the scan-enable leaf of the lane 0 and 1 port
stage. The legalization after the gap buffers moved it into the gap at
(169.0, 194.4), beside the corner, while its 32 loads stay at the channel
mouth, so its net can only pass the corner or go round by the spine.

What was learned
----------------

- The detailed router's first pass swings between 10,000 and 23,000 markers
  with small changes of the placement near the corner, so a trial is judged
  by its first pass, and only configuration a is near closing.
- Buffers crowded at the gap's west end draw the M7 crossings of many nets
  to the engines' west edge. Buffers halfway across load the gap's few
  horizontal tracks.
- The next attempt should keep the port stage's scan-enable leaf out of the
  gap (legalize the tree while the gap is closed) without other changes,
  and it should keep fewer nets across the two bands: the lanes 0 and 1
  side should not spill into the north strip.

Not run: the sign-off of any trial, and the engine (unchanged from r14).

The routed top of trial a. The gap buffers stand in the gap between
``u_engine_6`` and ``u_engine_3``.

.. image:: r16_top_routed.png
