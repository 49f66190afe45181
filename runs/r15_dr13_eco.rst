r15: DR-13's engine with the ECO stage at 70% of the slew limit
================================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 97ab5bb, the
sources of r14 with the ECO stage holding slew to 224 ps (70% of the cells'
320 ps) on the router's extraction. The top's electrical check was run on
its own as soon as the layout was done, and failed. DR-13's jump was then
taken back out of main, whose sources stay those of r13.

Layout
------

The top routed with no marker again. The ECO stage found 30 pins over
224 ps on the router's extraction and left one::

  eco: 30 slew and load violations on the extracted routes
  eco: 1 slew and load violations left

  wire14248/A                           224.00  316.15  -92.15 (VIOLATED)

The flow's own timing after extraction read +84.9 ps setup at SS and +8.5 ps
hold at FF.

Sign-off
--------

::

  FAIL  electrical   7 of 13 items passed, 632 s
          fail slew/func/SS: 2 pins over; worst wire14248/A 0.3629 ns (at most 0.32), u_lane_pipe_low.stages[1][31]$_DFF_P_/D 0.3255 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst wire14248/A 0.3599 ns (at most 0.32)

Two nets fail, both on long M7 runs across the engines next to the notch's
inner corner:

- ``net4690`` (``rebuffer4690`` to ``wire14248``) leaves the north strip,
  runs down on M7 over ``u_engine_3``, along the gap on M4, down again on M7
  over ``u_engine_6`` to y = 113 um and back up the left channel on M5 to
  y = 178 um. The route is about twice the direct distance, and no
  repair gained on it, so the ECO stage kept it.
- ``net10738`` (``load_slew11574``, now BUFx10 in SLVT, to the lane pipeline
  in the north strip) runs 165 um on M7 over ``u_engine_6`` and
  ``u_engine_3``. The router's extraction read it under 224 ps, and the
  sign-off 325.5 ps, so the gap between the two extractions on such nets is
  above 30%.

A tighter limit alone does not close these. The next attempt should keep
the nets between the left channel and the north strip off the corner,
either with a register or buffer stage placed in the gap between the middle
and upper rows, or with routing guides that keep them in the channel and
the gap, and should read slew on these nets with the sign-off's extraction
before detailed routing ends.

Not read: the top's other sign-off checks and the project's own checks. The
engine sign-off of this run had not ended when the top's check failed.

The routed top of this run. Most M7 crossings between the left channel and
the north strip run over ``u_engine_6`` and ``u_engine_3`` beside the
notch.

.. image:: r15_top_final.png
