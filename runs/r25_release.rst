r25: release 1.0, with the channels' rail pairs of r22 and the hand-off views
=============================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 2d92d06 with
an empty ``build/``. The RTL is that of the freeze (f2def09, whose RTL is
that of bdba9ea). Against r24 the run adds the DR-55 fix of the top's power
stage (a39857d), the hand-off views with their SDC, cell list and QA step,
the testbench's scan-mode case for survivor 20 (bb76f45) and the limits
with the outline as a goal on ``die_area_um2``. The run started at 12:55
and ended at 14:42, 1 hour 47 minutes in all.

Both levels read SIGNOFF PASS under the release bars, with every check of
the engine's 29 and the top's 30 passed and nothing pending at either level.
Of the project's scripts, the floorplan, scan, shift simulation, four-state
reset, flat timing and measures checks passed. ``search-bound`` fails on the
same crossings as in r24 (DR-29), and ``handoff-qa`` fails on the top's GDS
extent, so the design is not signed off::

  SIGNOFF PASS tsu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spoleto_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  search_bound: 410 searches, 63 over their bound, longest 239 cycles against 168 (chain with no pass)
  search-bound: FAIL (exit 1)
  FAIL GDS shapes' bounding box (0.000 -0.027 579.906 353.709), DIEAREA's (0.000 0.000 579.906 353.700), tolerance 1 nm; beyond the die: south 27 nm, north 9 nm
  hand-off QA: 43 s, FAIL

Results
-------

The engine's final DEF is that of r24. The top's differs only by the
channels' M7 rail pairs and what the router made of them, and it is byte
for byte the DEF of the working-tree run whose figures refreshed
runs/signoff.csv before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (716e5d8)
     - r25 (2d92d06)
   * - engine setup SS / hold
     - +34.5 / +10.2 ps
     - +34.5 / +10.2 ps
   * - top setup SS / hold FF
     - +97.7 / +11.2 ps
     - +157.0 / +11.3 ps
   * - top worst setup path
     - lane 1 stage 3 to ``u_dist_low`` lane 1 ``pending[15]``
     - ``seed_ready`` to ``u_merge_root.out_data[0]``
   * - top worst slew (limit 320 ps)
     - 288 ps
     - 240 ps
   * - top global route overflow, detailed route violations
     - 35 tracks, 0
     - 55 tracks, 0
   * - flat timing, SS setup / FF hold
     - +25.4 / +9.7 ps
     - +25.4 / +9.7 ps
   * - drop, engine / top VDD / top VSS
     - 0.45 / 1.07 / 0.96%
     - 0.45 / 1.07 / 0.96%
   * - power, engine / top
     - 35.4 / 305.3 mW
     - 35.4 / 305.5 mW
   * - engine mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - top mutants, all / control
     - 27 of 30 / 15 of 20
     - 28 of 30 / 16 of 20
   * - coverage, engine / top, lines and branches
     - 99.8 and 99.5% / 99.8 and 99.6%
     - 99.8 and 99.5% / 99.8 and 99.6%
   * - simulation time of the twelve bench runs, engine / top
     - 44 / 44 s
     - 21.9 / 22.2 s
   * - die area as the sign-off counts it, engine / top
     - 15,766 / 205,113 um²
     - 15,766 / 205,113 um² (goals 15,767 and 205,113)
   * - search bound, worst search
     - 239 cycles against 168 (failed)
     - 239 cycles against 168 (failed)

The top's worst setup path is again ``seed_ready`` into the merge root, as
in r22. The route stage's setup repair had 17 endpoints to clear before
detailed routing, and the lane 1 counter pair that led r24 (see the r24
record, section Setup slack between r22 and r24) is no longer among the
worst. The r24 record found that this repair resizes cells across the
whole top once any endpoint fails, which is how a change of the grid alone
can move the worst slack by tens of ps. Its hold
at FF is a scan link, ``u_lane_pipe_low.stages[3][63]`` to
``u_group_left.load_ready[3]/SI`` (+11.3 ps). Flat timing names the same
kind of paths as in r24: setup at SS inside engine 5's stage 3 (+25.35 ps)
and hold at FF inside engine 2's stage 3 (+9.66 ps).

The simulation time is the sign-off's ``rtl_simulation_s``, the sum of the
twelve runs' own wall times. It fell by half from r24 although the
testbench gained a case. The cause was not traced, so the 40 s guide is met
in this run only.

Rail pairs (DR-55)
------------------

The power stage now takes the channels' edges from the left column's west
edge and adds the column's offset afterwards, so the pairs stand where they
stood in r22 whatever the west strip's width::

  rail pair offsets: 4.078 8.036 um
  5 rail vias removed beside block pins

r24 had offsets of 10.126 and 1.988 um and removed 140 vias beside the
lane 2 and 3 pins. The drop with the engines' current is unchanged, because its
worst points are the engines' centre lines and not the channels::

  drop/VDD | 1.067 % (at most 1.3), 7.47 mV at u_engine_0 (114.993, 67.656)
  drop/VSS | 0.96329 % (at most 1.3), 6.74 mV at u_engine_3 (303.345, 259.2)

Among the top's own cells the worst drop is 0.53% on VDD (a clock buffer at
(116.3, 120.2) um, beside the left channel) and 0.55% on VSS, read from the
sign-off's voltage files of this run.

Hand-off QA
-----------

``make handoff-qa``, the last of the project's checks, timed each Liberty
model in a wrapper with the port budgets and compared the slack at each
port group with the routed layout's own timing, and compared each LEF with
the final DEF and GDS. The timing models and the engine's abstract pass. The
top's abstract fails on one item, the GDS's extent (listed in
signoff/pending as ``handoff_qa``)::

  group      check  corner      model   routed  difference  verdict
  lanes      setup  SS         236.99   250.58      -13.59
  lanes      hold   FF          25.35    25.96       -0.61
  crossing   setup  SS         309.26   309.38       -0.12
  crossing   hold   FF          30.56    30.86       -0.30
  seeds_in   setup  SS         160.18   159.92        0.26
  seeds_in   hold   FF          19.58    20.12       -0.54
  seeds_out  setup  SS         199.69   215.18      -15.49
  seeds_out  hold   FF          16.52    25.07       -8.55
  ahb_in     setup  SS        1551.03  1550.96        0.07
  ahb_in     hold   FF          13.60    13.88       -0.28
  ahb_out    setup  SS        1137.34  1157.43      -20.09  pessimistic
  ahb_out    hold   FF          68.31    76.08       -7.77

The engine's model agrees with the eight engines timed flat within 0.86 ps
in every port group. The top's GDS reaches 27 nm below its die (the bottom
row's rails and the grid's vias and M5 to M7 straps over them) and 9 nm
above it (the M9 straps). The LEF, the final DEF and the GDS agree in every
other item. The integration notes, section Hand-off views, give the tables
and what each model leaves out.

Mutants
-------

The engine's survivors are those of r24, 3 and 12. The
top's draw leaves 4 and 11 in all modules and 92, 95, 99 and 103 in control
logic. The scan-mode case catches survivor 20 and the clusterer cases catch
105, so the top reads 28 of 30 and 16 of 20 (27 and 15 in r24)::

  survivor 4 (all): rtl/engine/tsu_clusterer.sv:351: u_engine_3.g_lane[1].u_clusterer.pending[3] stuck at 0 in '{1'b0, written} + {4'd0, pending}'
  survivor 11 (all): rtl/top/tsu_fifo.sv:47: bit 17 of 'storage[entry]' inverted, in the logic of u_merge_root.g_input[1].u_skid.next_head
  survivor 92 (control): rtl/engine/tsu_search_stage.sv:119: u_engine_7.u_search.u_stage1.below_head stuck at 0 in '!below_head'
  survivor 95 (control): rtl/engine/tsu_cluster_store.sv:63: u_engine_7.g_lane[0].u_clusterer.u_store.shifted[2] stuck at 1 in 'insert & shifted[k - 1]'
  survivor 99 (control): rtl/top/tsu_ahb_slave.sv:150: 'state == CORE && !bridge_req' stuck at 1, in the logic of u_ahb.bridge_addr
  survivor 103 (control): rtl/engine/tsu_cluster_store.sv:45: u_engine_4.g_lane[3].u_clusterer.u_store.goes_ahead[3] stuck at 1

``make equiv-mutants`` proves 11, 95 and 103 equivalent to the frozen RTL.
It leaves 4 and 92 of the top and 3 and 12 of the engine undecided, and
finds 99 different from the RTL only with both clocks ticking together,
without a trace that a testbench could replay (doc/verification.rst,
section Survivors of the release run r24).

Not covered by this run
-----------------------

- The search bound (DR-29), which the run measures but the design does not
  meet.
- The DRC deck ran on 36 of the engine's 162 windows and on 418 of the top's 2,088, as the sign-off draws them.
- Power and drop rest on the SRAM's typical-only view, so they are
  estimates.
- The unproved mutant survivors are listed above. Survivors 4 and 92 of the
  top and 3 and 12 of the engine have no proof and no case that catches
  them.

.. image:: r25_top_final.png
   :alt: the routed top of run r25

.. image:: r25_engine_final.png
   :alt: the routed engine of run r25
