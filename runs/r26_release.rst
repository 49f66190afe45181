r26: release 1.1, four RTL faults mended and the engine's views with scan_en arcs
=================================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 7eec964 with
an empty ``build/``. Against release 1.0 (r25) the run carries the mends
below, each with a test that fails before it and passes after, the engine's
floorplan on the fixed outline and a setup margin in the top's repairs. The
run started at 00:44 and ended at 04:06, 3 hours 21 minutes in all, with the engine's and the top's
gate-level runs, mutants and DRC taking most of it.

Both levels read SIGNOFF PASS under the release bars, with every check of
the engine's 29 and the top's 30 passed. Of the project's scripts, the
floorplan, scan, shift simulation, four-state reset, flat timing, measures
and engine bench checks passed. ``search-bound`` fails as before (DR-29),
and ``handoff-qa`` fails on the top's GDS extent as in r25, so the design
is not signed off::

  SIGNOFF PASS tsu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spoleto_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  search_bound: 411 searches, 64 over their bound, longest 239 cycles against 168 (chain with no pass)
  engine-bench: PASS
  FAIL GDS shapes' bounding box (0.000 -0.027 579.906 353.709), DIEAREA's (0.000 0.000 579.906 353.700), tolerance 1 nm; beyond the die: south 27 nm, north 9 nm
  hand-off QA: 69 s, FAIL

What changed
------------

- **load_ready in the engine's reset.** The buffer control reset
  ``load_ready`` to both buffers free, so during the engine's reset and in
  the cycle after it the port offered buffers, and a crossing sent in that
  first cycle was never loaded. ``load_ready`` now follows the engine's reset
  one cycle ahead: it is low in exactly the cycles of the reset and offers
  both buffers in the first cycle after. The engine bench
  (``make engine-bench``) checks the port through seven 32-cycle resets and
  sends a crossing 0 to 4 cycles after the rise. Before the mend it read
  ``load_ready`` high in 30 of cycles 3 to 32 and lost the crossing sent at
  once.
- **A fabric reset in a core write's data phase.** The AHB slave sampled
  ``hwdata`` for three or four cycles after ``fabric_rst_n`` fell, until the
  synchronized reset cleared it, and sent the core the data driven in reset.
  A write's request now waits four ``fabric_clk`` edges after its data
  capture, so a reset that fell before the capture clears the slave first.
  Writes take 12 wait states (8 before), reads are unchanged. The ``ahb`` run
  sweeps the fall over every data-phase cycle and the four after. Before the
  mend it found 0x00000000 in the register.
- **TOT_THRESHOLD per crossing with the lanes a crossing apart.** A list
  buffer took the threshold again only in a cycle in which every lane loaded
  the other buffer, which never comes when the lanes run a crossing apart.
  The buffer now waits for the threshold again once it is closed
  (``load_ready`` low). The ``ahb`` run (at the top) and the engine bench
  (on both buffers) give the model's ten seeds where one empty word came
  before.
- **Records below lo filling the window cap (DR-13).** A head counted every
  record it took from its key window against the cap of seven, so records
  between ``klo`` and ``lo`` could end it before the best-matching hit.
  The jump now comes at six records below the bucket edge after the first
  take (seven before), the cap counts scored records only, and records
  taken below ``lo`` count in a walk of seven, after which the head seeks
  ``lo`` within its bucket by halving the span (at most seven probes). A
  seek comes only where the cap used to retire the head with loss. The
  ``review`` run holds the design to the hand-written seed for seven
  records on either side of the bucket edge in stages 2 and 3, and the
  engine bench covers the seek over ten records. ``make search-bound`` gives
  the same time as before for each of its 410 crossings, and 181 cycles
  (184 before) on a new crossing whose layers 3 and 4 hold 62 records below
  ``lo`` in one bucket.
- **scan_en arcs in the engine's views.** The engine's hand-off stage wrote
  its Liberty views with ``scan_en`` held by case analysis, so they had no
  ``scan_en`` arcs. It now releases ``scan_en`` as the top's stage does, and
  both stages read every view back and stop when ``scan_en`` lacks a setup
  or a hold arc against a clock of the level. The flat timing now times
  ``scan_en`` to the SE and clock gate test enable pins inside the engines.
- **The engine's outline.** The floorplan sized the core from the netlist
  for 52% utilization. The seek adds about 1,000 cells (42,768
  synthesized), which grew the die to 16,031 um² in a working-tree run,
  past the goal of 15,767 um². The floorplan now takes the outline that the
  limits fix, 176.418 by 89.37 um.
- **The top's setup margin.** In the first layout of this engine the top's
  hold repair took the worst setup path, ``seed_ready`` to
  ``u_merge_root.b_first``, to +1.4 ps in the flow's own timing, through
  seven hold buffers on the merge root's shared logic. Setup repair now aims
  at 10 ps and hold repair keeps 10 ps of setup slack, in the clock tree and
  route stages.

Results
-------

The final DEFs of both levels are byte for byte those of the working-tree
build of the same sources from which runs/signoff.csv was recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (2d92d06)
     - r26 (7eec964)
   * - engine setup SS / hold
     - +34.5 / +10.2 ps
     - +28.4 / +8.2 ps
   * - engine worst setup path
     - 
     - stage 2's ``prepare_data`` to ``next_lo``
   * - top setup SS / hold FF
     - +157.0 / +11.3 ps
     - +27.9 / +9.8 ps
   * - top worst setup path
     - ``seed_ready`` to ``u_merge_root.out_data[0]``
     - ``seed_ready`` to ``u_merge_root.b_first``
   * - engine synthesized / placed cells
     - 41,675 / 45,521
     - 42,760 / 46,951
   * - engine utilization (sign-off)
     - 52.2%
     - 53.2%
   * - top synthesized / placed cells
     - 37,692 / 49,109
     - 38,340 / 48,587
   * - worst slew, engine / top (limit 320 ps)
     - 243 / 240 ps
     - 297 / 282 ps
   * - drop, engine / top VDD / top VSS
     - 0.45 / 1.07 / 0.96%
     - 0.46 / 1.06 / 0.96%
   * - power, engine / top
     - 35.4 / 305.5 mW
     - 35.2 / 304.1 mW
   * - engine mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - top mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - coverage, engine / top, lines and branches
     - 99.8 and 99.5% / 99.8 and 99.6%
     - 99.8 and 99.5% / 99.8 and 99.6%
   * - simulation time of the twelve bench runs, engine / top
     - 21.9 / 22.2 s
     - 35.0 / 47.0 s
   * - flat timing, SS setup / FF hold
     - +25.4 / +9.7 ps
     - +17.1 / +8.4 ps
   * - ``scan_en`` settling at SS, latest SE pin
     - 1,261.6 ps (engines' pins only, r22)
     - 1,808.1 ps inside ``u_engine_7``
   * - search bound, worst search
     - 239 cycles of 410 (failed)
     - 239 cycles of 411 (failed)

The engine's setup path now runs from stage 2's prepare register into the
next candidate's window bound, and its hold path is a scan link in stage 1.
The top's worst setup path is ``seed_ready`` into the merge root as in
r25, now with the 10 ps that the repairs keep, and its hold path at FF is
``haddr[0]`` into the AHB slave's address phase register. The engine's
utilization is above its 52% target because the outline is fixed.

Mutants
-------

The engine's draw leaves 3 and 12 of r25 and a new survivor 24::

  survivor 24 (all): rtl/engine/tsu_search_stage.sv:150: u_search.u_stage3.count_full stuck at 0 in '!count_full', in the logic of u_search.u_stage3.pass

With the cap counting scored records, a full count leaves the record at the
pointer at or above ``lo``, so ``below_head`` is already false there. Only a
head whose window lies entirely below its key window keeps a full count
with a record below ``lo``, and it retires in the same cycle, so passing
that record as well changes no output. We read it as equivalent and have
not proved it. The top's draw leaves the mutations of r25's survivors 4,
11, 92, 95 and 103, numbered 4, 11, 92, 96 and 105 here. The mutation of
r25's survivor 99 is gone with the slave's capture logic.

Not covered by this run
-----------------------

- The search bound (DR-29), which the run measures but the design does not
  meet.
- The DRC deck ran on 36 of the engine's 162 windows and on 418 of the top's 2,088, as the sign-off draws them.
- Power and drop rest on the SRAM's typical-only view, so they are
  estimates.
- ``make equiv-mutants`` is outside the release. At this RTL it proved its
  control jobs and survivor 11 and left 4 undecided, and was stopped before
  the other jobs.

.. image:: r26_top_final.png
   :alt: the routed top of run r26

.. image:: r26_engine_final.png
   :alt: the routed engine of run r26
