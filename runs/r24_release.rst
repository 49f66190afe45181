r24: both levels signed off with the notch at the link receiver's share
=======================================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 716e5d8 with an
empty ``build/``. The RTL is that of the freeze (f2def09, whose RTL is that
of bdba9ea), with the testbench of fa67179 and the top's margins of r23
(6ebf9b6), which widen the notch to 35.0% of the box's width and 40.0% of
its height (DR-36). The run started at 03:05 and ended at 07:03.

Both levels read SIGNOFF PASS. The project's scripts all passed except
``search-bound``, which fails on the same crossings as before (DR-29), so
the design is not signed off::

  SIGNOFF PASS tsu_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spoleto_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  search_bound: 410 searches, 63 over their bound, longest 239 cycles against 168 (chain with no pass)
  search-bound: FAIL (exit 1)

Results
-------

The engine's layout is that of r22. The top's is that of r23: its final DEF
and placed picture are byte for byte those of the working-tree run.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (f2def09)
     - r24 (716e5d8)
   * - notch share, width / height
     - 31.9% / 36.0%
     - 35.0% / 40.0%
   * - top die (box less notch)
     - 162,339 um²
     - 176,364 um²
   * - engine mutants, all / control
     - 26 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - top mutants, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - engine coverage, lines / branches
     - 99.8 / 99.5%
     - 99.8 / 99.5%
   * - top coverage, lines / branches
     - 99.8 / 99.6%
     - 99.8 / 99.6%
   * - engine setup SS / hold
     - +34.5 / +10.2 ps
     - +34.5 / +10.2 ps
   * - top setup SS / hold FF
     - +153.0 / +6.3 ps
     - +97.7 / +11.2 ps
   * - top worst slew (limit 320 ps)
     - 238 ps
     - 288 ps
   * - flat timing, SS setup / FF hold
     - +25.4 / +5.7 ps
     - +25.4 / +9.7 ps
   * - drop, engine / top VDD / top VSS
     - 0.45 / 1.06 / 0.88%
     - 0.45 / 1.07 / 0.96%
   * - top global route overflow (tracks)
     - 167
     - 35
   * - bench runs, all twelve
     - 73 s at the engine, 64 s at the top
     - 44 s at the engine, 44 s at the top (guide 40 s)
   * - search bound, worst search
     - 239 cycles against 168 (failed)
     - 239 cycles against 168 (failed)

The top's setup slack at SS fell by 55 ps, with the worst path now inside
the lanes 0 and 1 half of the distributor. No cell moved for the margins,
and r23 took the change for the spread of placement between layouts. Its
hold at FF rose from +6.3 to +11.2 ps (``u_center.lane_word_out``). Flat
timing names its worst paths: setup at SS inside engine 2's stage 3
(+25.35 ps) and hold at FF inside engine 3's stage 3 (+9.65 ps), where r22
had ``hwdata[27]`` into the AHB bridge at +5.7 ps.

The top's drop is worst at the engines' centre lines farthest from a bump
column of their net: VDD at engine 0 in the left column (0.6925 V at
(114.99, 67.66) um) and VSS at engine 3 in the middle column. The bump
pattern is anchored to the die's corner, so the west strip moved the
engines 26.784 um against it. The channels' rail pairs also moved against
the channels (DR-55, open, low).

Setup slack between r22 and r24
-------------------------------

We timed the top's final database of r22 and of r24 at SS in func mode, each
with its own SPEF, the engine's hand-off views and the flow's libraries and
constraints, in the router's timer. We then replayed the top's route stage in
memory on each run's clock-tree database, stopping after global routing, after
the setup repair and after the hold repair. Our slacks sit a few ps from the
sign-off's, which extracts the final DEF itself.

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r24
   * - top setup at SS, ours / sign-off
     - +147.0 / +153.0 ps
     - +91.0 / +97.7 ps
   * - worst path
     - ``seed_ready`` to ``u_merge_root.out_valid``
     - ``u_lane_pipe_low.stages[3][62]`` to ``u_dist_low.g_lane[1].u_lane.pending[15]``
   * - ``u_merge_root.out_valid`` / ``pending[15]``
     - +147.0 / +261.8 ps
     - +143.7 / +91.0 ps
   * - r24 worst pair, before the route stage's repairs
     - +251.8 ps
     - +316.5 ps
   * - the pair after setup repair, after hold repair, final
     - +400.8, +400.8, +407.9 ps
     - +157.1, +96.9, +91.0 ps
   * - counter logic on the pair (final)
     - 21 cells, all SL, 541.6 ps
     - 20 cells (14 L, 4 R, 2 SL), 727.4 ps
   * - hold buffers on the pair
     - none
     - 2, 78.0 ps
   * - net from the stage-3 register's inverter to the counter
     - 1.9 um
     - 38.7 um
   * - clock reconvergence credit on the pair
     - 54.8 ps
     - 20.4 ps
   * - cells resized by the route stage's setup repair
     - 1575
     - 3055
   * - ``u_dist_low`` registers, box and centroid
     - 153.7 by 279.4 um at (153.5, 44.4)
     - 154.7 by 281.9 um at (178.4, 45.7)

The loss is not placement spread. The distributor half kept its size and moved
25 um east with the engines, and the r24 worst pair still had 316.5 ps before
the route stage's repairs, more than in r22. The router's setup repair before
detailed routing does not stop at the failing paths. Once an endpoint fails,
it resizes cells across the whole top for slack and area. In r24 it had four
failing endpoints to clear, three of them on the engines' ``hit_data`` inputs
(worst -47.4 ps, against two at -8.2 ps in r22), and it put the carry chain of
lane 1's ``pending`` counter on L and R cells, where the r22 repair had put it
on SL. With the 19 R and L cells of the pair set to SL in place, r24's worst
pair gains 183 ps.

The rest comes from where the counter and the scan chain ended up. The
counter's logic now sits just above the notch corner, 36 um north of the
stage-3 register that feeds it, so the pair takes a 38.7 um net and clock
branches that part after the fourth buffer. The scan chains are stitched by
location, and that register's scan successor is now
``u_group_left.load_ready[3]``. The hold repair of that scan link put two
buffers on the register's output ahead of the branch to the counter, which
therefore takes them too.

r22's ten worst endpoints all run from ``seed_ready`` into the merge root.
Only ``out_valid`` lost slack in r24 (3.3 ps), and the other nine gained 4 to
29 ps. Six endpoints lead r24's list, each 47 to 199 ps worse than in r22, and
the path to ``u_numbers.missing[15]`` shows the same move from SL to L and R
cells as the lane 1 counter. Why the engine inputs missed by 47.4 ps before
the repair was not traced, and a route stage whose setup repair changes only
the cells of failing paths was not tried.

Mutants
-------

The engine's two clusterer survivors of r22 are caught by the store-order
cases, and the two left are those that doc/verification.rst argues change
no port behaviour::

  survivor 3 (all): rtl/engine/tsu_buffer_control.sv:124: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_buffer_control.drop_request
  survivor 12 (all): rtl/engine/tsu_extension_score.sv:51: 'phi_residual >= limit_neg' stuck at 1, in the logic of u_search.u_stage3.g_extension.u_score.lane_ok_d

The top's draw leaves survivors 4, 11 and 20 in all modules and 92, 95, 99,
103 and 105 in control logic. The testbench commits after this run catch
105 with the clusterer place-pair cases, and a single-check run on them
reads 16 of 20 in control logic (doc/verification.rst gives the reasoning
on the others).

Not covered by this run
-----------------------

- The search bound (DR-29), which the run measures but the design does not
  meet.
- The floorplan check of this run is that of 716e5d8. The tightened check
  of 584b6ad (shares to two decimals, no row west of the left column) was
  run by hand on this run's placed top and passed.
- The DRC deck ran on 36 of the engine's 162 windows and on 418 of the
  top's 2,088, as the sign-off draws them.
- Power and drop rest on the SRAM's typical-only view, so they are
  estimates.

.. image:: r24_top_final.png
   :alt: the routed top of run r24, with the empty west strip under the notch and the empty north margin above the top strip
