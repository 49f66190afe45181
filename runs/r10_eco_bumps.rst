r10: slew ECO and bump points on the r09 sources
================================================

Two partial sign-off runs in the working build, on the r09 layout with the
changes of 46c88ec and 845d45b.

- ECO stage after detailed routing (``flow/spoleto_tsu/eco.tcl``). It
  extracts the routed wires, lists 14 slew violations where the flow's
  global-route estimate had none, repairs them, reroutes the 29 nets of new
  and moved cells, and routes to 0 markers. The sign-off's electrical check
  then reads 5 pins over at SS (worst 382 ps, the lane 0 and 1 input
  pipeline) against 15 (598 ps) in r09. Slack and routing still pass.
  Those last nets are not repaired by the stage, because the placement
  estimate that repair uses sees them short. Not fixed yet.
- Bump points for the die as built (``scripts/bump_points.py``). The script
  gives the same 456 and 432 points as the file had on the r06 DEF, and 573
  and 522 on the r09 DEF. With them the top reads 1.74% on VDD (2.03% in
  r09) and 2.28% on VSS, both at the west end of the top strip by the notch.

::

  FAIL  electrical   7 of 13 items passed, 78 s
          fail slew/func/SS: 5 pins over; worst u_lane_pipe_low.stages[1][1]$_DFF_P_/D 0.382 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed, 219 s
          fail drop/VDD: 1.7387 % (at most 1.3), 12.2 mV at input9833 (161.811, 279.45)
          fail drop/VSS: 2.2834 % (at most 1.3), 16 mV at hold11816 (161.865, 281.34)

The full ``make signoff`` has not been run with these two changes.
