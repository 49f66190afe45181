r05: the engine through routing and its first full sign-off
============================================================

The engine now goes from its synthesized netlist to GDS and its hand-off
views in one make call (``make route-engine final-engine handoff-engine``).
Its first full sign-off run met setup and hold at every corner, but failed
three layout checks: routing, static drop and DRC. This record covers that
run and the layout fix, checked by a second full run on the fixed layout.
Both runs used the same synthesized netlist (25,553 cells) and constraints.

First run
---------

Routing. The router's checker found 12 M4 markers, all at the list RAMs:

.. code-block:: text

   Metal Spacing/M4: _06423_ and inst:g_layer[1].g_buffer[1].u_list_ram.u_ram at 15.692 29.784 um
   Short/M4: _06311_ and inst:g_layer[3].g_buffer[0].u_list_ram.u_ram at 125.215 29.820 um

The four RAMs of each stack abutted. ``rd_out[0]`` lies 48 nm above the foot
of its RAM, so the wire and via that reach it crossed into the spacing of the
RAM below. Only the three upper RAMs of each stack had the fault.

Static drop. VDD dropped 1.63% (11.4 mV) at ``g_layer[1].g_buffer[0]``, and
VSS 0.88%, against the engine's share of 0.7%. Each RAM was drawn at 3.7 mW
(its Liberty's 2.5 mW and the specification's 1.2 mW on top). With the RAMs
abutted, the macro grids of neighbouring RAMs overlapped, and pdngen cut
their M5 straps short. Over that RAM the straps ran from 30.91 to 35.19 um,
so its lowest and highest VDD bars had no via, and the straps missed the M6
strap at 29.7 um. The current from the RAM's bars then went up to 4 um along
0.216 um M5 to the one M6 strap it reached.

DRC. The deck found 50 V1.S.3 markers (corner spacing of 30 nm between cuts
that have no M2 end-cap), in 36 of 120 windows. Each lay between a signal
via and the outer cut of a three-cut V1 row under a core M5 strap, for
example:

.. code-block:: text

   V1.S.3 67.374 11.07625 67.377 11.10875

Here the signal cut ends at x 67.374 on the M2 track 45 nm above the rail,
and the power cut starts at 67.377. The M2 of the strap's V2 array ends
exactly 5 nm past the outer V1 cut, which the deck does not count as an
end-cap, so both cuts fall under the 30 nm rule. The router only keeps the
technology LEF's 18 nm.

Hold at FF was +3.2 ps, on ``hit_data[47]`` into ``lane_z[1][2]``. Flat
timing at the top may take a few ps more, so the flow's hold margin was too
thin at 6 ps.

Fix
---

- The RAMs in each stack now stand 4.8 um apart, a RAM pitch of 10.8 um.
  That pitch is a common multiple of the row height, the M4 pitch and the
  M6 strap pitch of 5.4 um, so every RAM sits at the same place against the
  M6 supply pins, with a VDD and a VSS strap across its middle. The stack
  foot is snapped to the same 10.8 um grid. The stacks stay flush with the
  core edges, and the outline is unchanged.
- Rows are cut up to the middle of each gap. Rows left in a gap lay under the
  stack's hard keep-out and held end taps that placement refused.
- The macro grid halo (0.5 um) now stays under half the gap, so each RAM gets
  M5 straps over its full height, on all eight VDD and VSS bars, and reaching
  its M6 straps.
- The core M5 straps run at 2.7 um instead of 5.4 um. With the RAMs fixed, an
  estimate of the drop showed the next hot spots at clock buffers midway
  between straps, where a single M1 rail carried their current about 2.7 um
  (4 mV at one buffer pair).
- After pdngen, each three-cut V1 row under a core strap is replaced by one
  cut at the middle of the stack, 41 nm inside the V2 array's M2 on both
  sides, so the cut has an end-cap and V1.S.3 no longer applies to it.
- The hold margin of the clock tree and routing stages is now 10 ps.
- The signal pins are now read back from ``flow/tsu_engine/pin_positions.tcl``
  instead of being placed again. place_pins weighs the RAM positions, so it
  moved 235 of the 314 pins once the stacks changed. The file was written by
  ``flow/tsu_engine/pin_freeze.tcl`` from the pins stage of the first run, and
  the second run's pins and abstract LEF are identical to the first run's.

Results
-------

Figures are from the two sign-off runs (``signoff run signoff/tsu_engine.toml
-j 4``). Slack is the worst at each corner, in ps, and equal in func and
shift for hold. No endpoint was negative in either run, so TNS is 0 in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - router markers (M4 spacing and shorts)
     - 12
     - 0
   * - DRC markers that fail (V1.S.3)
     - 50
     - 0
   * - static drop VDD
     - 1.63% (11.4 mV)
     - 0.64% (4.50 mV)
   * - static drop VSS
     - 0.88% (6.14 mV)
     - 0.66% (4.61 mV)
   * - setup func SS / TT / FF
     - +44.5 / +294.3 / +417.1
     - +44.3 / +309.1 / +411.6
   * - setup shift SS / TT / FF
     - +4,717.8 / +4,802.7 / +4,851.1
     - +4,714.0 / +4,802.7 / +4,844.6
   * - hold func and shift SS / TT / FF
     - +24.3 / +10.4 / +3.2
     - +32.2 / +17.1 / +9.0
   * - mean clock arrival SS / TT / FF
     - 144.6 / 106.6 / 86.1
     - 148.0 / 108.9 / 87.6
   * - clock skew
     - 14.4
     - 14.3
   * - clock slew at TT
     - 27.3
     - 27.5
   * - placed cells (no fill, decap or tap)
     - 28,091
     - 28,321
   * - cell area (um²), utilization
     - 4,559, 55.0%
     - 4,574, 55.2%
   * - signal wire length (um), vias
     - 147,693, 281,548
     - 150,938, 286,460
   * - power on the workload at TT
     - 38.37 mW
     - 38.28 mW

The second run's drop report:

.. code-block:: text

   pass drop/VDD | 0.64314 % (at most 0.7), 4.5 mV at g_layer[0].g_buffer[0].u_list_ram.u_ram (8.395, 46.32)
   pass drop/VSS | 0.65857 % (at most 0.7), 4.61 mV at g_layer[0].g_buffer[0].u_list_ram.u_ram (8.395, 45.936)

The flow's own report after parasitics (``reports/final.rpt``) gave:

.. code-block:: text

   cells 28329 (taps and fill 33766)
   SS setup wns 31.0 tns 0.0 hold wns 32.0 tns 0.0
   FF setup wns 404.6 tns 0.0 hold wns 10.1 tns 0.0

The flow ended with 0 detailed-routing violations. The picture
``r05_engine_final.png`` shows the final layout, written by
``scripts/layout_image.tcl`` at 0.3 um a pixel and reduced to 64 colours with
ImageMagick to keep it under 100 kB.

Open and unchecked
------------------

- The drop passes with little margin (0.64% and 0.66% against 0.7%). Every
  RAM now shows the same drop, so a further step would be more M5 over the
  RAMs or wider straps there. The figure includes the double count of RAM
  power, and it was not rerun with the 1.2 mW left out.
- The estimate of the drop used while choosing the grid (the router's
  analyze_power_grid with the kit's sheet resistances) read 2.6 to 3.0 mV
  where sign-off reads 4.5 mV. It ranked the variants correctly, but it is
  not a substitute for the sign-off check.
- Hold at FF is +9.0 ps at sign-off, against +10.1 ps in the flow, so the
  10 ps margin did not fully carry over. Flat timing across the hierarchy was
  not run on this layout.
- The sign-off failed ``gatesim`` (the top's lane assertion at
  ``tsu_lane.sv:154`` from the third random start and from all ones) and
  ``record`` (no row for the engine in ``runs/signoff.csv``). Neither comes
  from the layout, and both are open.
- The stack now blocks 38.4 um of core height instead of 24 um. Utilization
  stays at 55%, and setup at SS held at +44 ps.
- ``make check-floorplan-engine`` cannot read the engine's settings file,
  because the floorplan check does not parse list values (``set
  timing_corners {SS FF}``). The check passed on the placed layout with a
  copy of the settings that leaves the list lines out (utilization 53.4%,
  target 52%).
- DRC stock markers (rules that the kit's own blocks also break) rose from
  12,782 to 19,738. Most of the rise is V4.M5.AUX.2 (3,912 to 7,972) and
  V2.M3.AUX.2 (1,940 to 3,970), which doubled with the via stacks of the
  denser M5 straps. Sign-off does not count them.

Sign-off on 714f386
-------------------

A third full run, on the same layout with the testbench that holds the
design's assertions off until reset has acted and answers the surviving
mutants, gave the engine's first pass (build/signoff/tsu_engine, recorded in
runs/signoff.csv):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 320 s
   PASS  ir           2 of 2 items passed, 457 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 654 s
   figures: setup_slack_ns=0.044283 hold_slack_ns=0.008957 power_mw=38.282 synth_cells=25553
   SIGNOFF PASS tsu_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The RTL comparison rests partly on random cycles: 87 of 19,341 compare
points (the stage-1 history products) were not proved and passed 20,000
random cycles. Power and drop are estimates, because the RAM has only the
Liberty figure and the 1.2 mW of the specification added to it.
