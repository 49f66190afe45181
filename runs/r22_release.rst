r22: both levels signed off, the search bound still missed
==========================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of f2def09 with an
empty ``build/``. The RTL, constraints and layout scripts are those of r21
(bdba9ea). The testbench carries the cases added after r21 for the engine's
mutant survivors (4c1f7e2), and the make recipe now runs the top's sign-off
even when the engine's fails. The run started at 21:46 and ended at 02:15.

Both levels read SIGNOFF PASS. The project's scripts all passed except
``search-bound``, which fails on the same crossings as before (DR-29), so
the design is not signed off::

  SIGNOFF PASS tsu_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spoleto_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  search_bound: 410 searches, 63 over their bound, longest 239 cycles against 168 (chain with no pass)
  search-bound: FAIL (exit 1)

Results
-------

The layout is the same as in r21. Every stage ran again from an empty
build, gave the same slack, cell counts and drop, and the top's pictures
are byte for byte those of r21 (``r21_top_placed.png``, ``r21_top_final.png``).
runs/signoff.csv came out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (bdba9ea)
     - r22 (f2def09)
   * - engine sign-off
     - FAIL on mutants (26 checks pass)
     - PASS (27 checks)
   * - top sign-off
     - FAIL on ``levels`` alone, run by hand
     - PASS (29 checks), from the make recipe
   * - engine mutants, all / control (bars 26 of 30, 14 of 20)
     - 25 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - top mutants, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 15 of 20
   * - engine coverage, lines / branches
     - 99.8 / 99.5%
     - 99.8 / 99.5%
   * - top coverage, lines / branches
     - 
     - 99.8 / 99.6%
   * - engine setup SS / hold
     - +34.5 / +10.2 ps
     - +34.5 / +10.2 ps
   * - top setup SS / hold FF
     - +153.0 / +6.3 ps
     - +153.0 / +6.3 ps
   * - flat timing, SS setup / FF hold
     - +25.4 / +5.7 ps
     - +25.4 / +5.7 ps
   * - drop, engine / top VDD
     - 0.45 / 1.06%
     - 0.45 / 1.06%
   * - bench runs, all twelve
     - 
     - 73 s at the engine, 64 s at the top (guide 40 s)
   * - search bound, worst search
     - 191 cycles against 168
     - 239 cycles against 168 (failed)

Mutants
-------

The engine's draw is the same as in r21. The jump-index survivor is caught
by the bucket-19 case, and three remain::

  survivor 3 (all): rtl/engine/tsu_buffer_control.sv:124: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_buffer_control.drop_request
  survivor 5 (all): rtl/engine/tsu_cluster_store.sv:71: g_lane[2].u_clusterer.u_store.take[2] inverted as the condition of 'entry[k] <= candidate;'
  survivor 12 (all): rtl/engine/tsu_extension_score.sv:51: 'phi_residual >= limit_neg' stuck at 1

The top's draw left four survivors in all modules. One of them is lane 1's
buffer select of engine 5 (``rtl/engine/tsu_engine.sv:200``), which only a
``TOT_THRESHOLD`` write during loading shows. The testbench commits after
this run (cabd266 to 6426d3a) catch it and the store survivor, and the
single-check runs on them read 28 of 30 and 20 of 20 at the engine and 27
of 30 and 15 of 20 at the top (doc/verification.rst). No release has
repeated those figures.

Not covered by this run
-----------------------

- The search bound (DR-29) and the notch share (DR-36), which the run
  measures but the design does not meet.
- The DRC deck ran on 36 of the engine's 162 windows and on 381 of the
  top's 1,904, as the sign-off draws them.
- Power and drop rest on the SRAM's typical-only view, so they are
  estimates.

.. image:: r22_engine_final.png
   :alt: the routed engine of run r22, with the RAM stacks on the west and east edges and the pins on the north edge
