r30: release 1.3, every head keeps its window, and the search stages stop reading what no candidate needs
===========================================================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` on a fresh clone of a7e70f8 with
an empty ``build/``, started at 13:05. Against release 1.2 (r27) the run
carries the changes below, each with a test that fails before it and passes
after. The run ended at 16:39, 3 hours 34 minutes in all, with the top's
DRC (418 windows), the gate-level runs and the mutants taking most of it.

Both levels read SIGNOFF PASS under the release bars, with every check of
the engine's 29 and the top's 30 passed, the record checks included. Of the
project's scripts, the floorplan, scan, shift simulation, four-state reset,
flat timing, measures, worst-search and engine bench checks passed.
``search-bound`` fails as before (DR-29), and ``handoff-qa`` fails on the
top's GDS extent as in r25 to r27, so the design is not signed off::

  SIGNOFF PASS tsu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spoleto_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  search_bound: 417 searches, 8 over their bound, longest 244 cycles against 168 (key groups, then seek after seek)
  search_worst: 417 searches, 0 over the stated worst of 244 cycles, longest 244 cycles (key groups, then seek after seek)
  engine_bench: 71 checks, 57 words, 0 errors
  FAIL GDS shapes' bounding box (0.000 -0.027 579.906 353.709), DIEAREA's (0.000 0.000 579.906 353.700), tolerance 1 nm; beyond the die: south 27 nm, north 9 nm

What changed
------------

- **Every head seeks.** Release 1.2 let only the first head of a stage and
  search whose walk of seven filled below ``lo`` seek ``lo``; a later one
  retired with loss. Two tracks at ``phi1`` 1124 and 3172, each behind
  eight records between ``klo`` and ``lo``, gave the first seed only, with
  ``truncated`` set. Every such head now seeks and scores its window. The
  engine bench holds stages 2 and 3 to both hand-written seeds of that
  crossing, and the review run holds every engine to both seeds of two
  seek tracks in each stage.
- **Stage 1 acts in its head's retire cycle.** The next candidate passes or
  scores the record at the pointer in the cycle its head leaves, as in
  stages 2 and 3. The doublet pick read the history lanes a cycle after the
  lane checks, so the lane checks now keep a copy of them (160 flops).
- **Passes end in a seek.** The seventh pass in a row that no later
  candidate can need starts the galloping seek of the window seek, in stage
  1 for the ``klo`` of the candidate that passes, and in an idle extension
  stage for its skip bound. A seek costs at most one cycle more than reading,
  so shorter runs are still read.
- **Search times.** The plan's chain with no pass, with seeks, took 242
  cycles and takes 196, and the 400 drawn crossings of the search-bound
  check end within 146 cycles. Two reviews of the change built crossings
  against its intermediate forms (242 and 254 cycles), which the last two
  changes answer. With every head keeping its window, one crossing still
  takes 244 cycles: 14 groups of keys that stage 1 retires mostly alone, in
  front of the seek-after-seek chain, where four heads in stage 2 and four
  in stage 3 each walk, seek and score seven records in turn. Release 1.2's
  rule takes 226 there by losing the later heads' windows. The stated
  longest search is 244 cycles and the lateness figure 70 (DR-68).
- **The resets run.** Its eight crossings stayed open at the seed port
  while their searches passed filler records one a cycle. The output is now
  held until every search has ended and released until a word leaves, so
  all eight crossings' words are inside the block at the core reset.

Results
-------

The final DEFs of both levels are byte for byte those of the working-tree
build from which runs/signoff.csv was recorded (a7e70f8). The top's power
row there keeps the release figure, since a partial run counts only the
top's own logic; this run reads 304.9 mW against 305.5.

.. list-table::
   :header-rows: 1

   * - figure
     - r27 (59f9ebc)
     - r30 (a7e70f8)
   * - engine setup SS / hold FF
     - +30.6 / +8.5 ps
     - +63.0 / +8.4 ps
   * - engine worst setup path
     - ``u_stage2_half_width`` to stage 2's ``next_lo``
     - stage 3's ``prepare_part`` to its ``next_lo``
   * - top setup SS / hold FF
     - +73.6 / +12.6 ps
     - +105.5 / +9.2 ps
   * - top worst setup / hold path
     - ``seed_ready`` to ``u_merge_root.out_valid`` / a scan link
     - lane 1's pending counter / ``lane3_data[25]`` into its first pipe stage
   * - engine synthesized / placed cells
     - 42,993 / 46,772
     - 43,476 / 47,753
   * - engine utilization (sign-off)
     - 53.0%
     - 54.2%
   * - SLVT share of the final netlists, engine / top
     - 7.0 / 1.9%
     - 6.0 / 2.0%
   * - worst slew, engine / top (limit 320 ps)
     - 288 / 217 ps
     - 213 / 215 ps
   * - drop, engine / top VDD / top VSS
     - 0.46 / 1.06 / 0.96%
     - 0.45 / 1.07 / 0.96%
   * - power, engine / top (estimates)
     - 35.2 / 304.0 mW
     - 35.3 / 304.9 mW
   * - engine mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - top mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, engine / top, lines and branches
     - 99.8 and 99.5% / 99.8 and 99.6%
     - 99.8 and 99.5% / 99.8 and 99.6%
   * - top placed cells
     - 48,188
     - 48,790
   * - simulation time of the twelve bench runs, engine / top
     - 48.3 / 49.2 s
     - 49.8 / 46.2 s
   * - flat timing, SS setup / FF hold
     - +20.3 / +9.2 ps
     - +49.4 / +9.9 ps
   * - ``scan_en`` settling at SS, latest SE pin
     - 2,039.2 ps
     - 1,593.4 ps, inside ``u_engine_7``
   * - throughput (``bench_cycles_per_crossing``)
     - 20.38
     - 18.00
   * - search bound, longest search
     - 242 cycles of 414 (failed)
     - 244 cycles of 417 (failed, 8 over)
   * - top global route congestion, detailed route violations
     - 50 tracks (working-tree build), 0
     - 22 tracks over capacity in 21 gcells, 0

The engine's setup margin doubled because stage 1's recurrence did not
become the worst path: the latest path is stage 3's ratio product into the
next candidate's window bound, as in earlier releases. The hold paths are a
scan input into the new lane copy of stage 1's doublet pick (engine) and a
lane input into its first pipe stage (top), both met by their hold buffers.

Mutants
-------

The engine's draw leaves 3 and 12 as before, 26 (r27's 25, the redundant
``!count_full`` in stage 3's pass), 24 (r27's 28, the seek's end in its
first cycle when its span is empty) and a new 94::

  survivor 94 (control): rtl/engine/tsu_search_stage.sv:260: u_search.u_stage2.above_step[1] stuck at 0 in 'seek_adjacent ? ptr : above_step', in the logic of u_search.u_stage2.seek_addr

It moves a halving probe of the seek after a probe at or above the target.
A probe anywhere between the last position below the target and the first
known at or above it keeps the search correct, so by our reading the
mutation changes only how many probes a seek takes, which no output shows.
It has no proof and no catching case. The top's draw leaves 4, 11, 92, 96
and 104; 92 now removes ``!below_head`` from stage 1's retirement, which a
head can only meet with its history full and the pointer below ``klo``, and
the history's records lie at or above ``klo`` and before the pointer, so we
read it as equivalent too.

Not covered by this run
-----------------------

- The search bound (DR-29), which the run measures but the design does not
  meet, and the 239 cycles of the previous limit, which the key-group
  crossing passes by 5 (DR-68).
- The DRC deck ran on 36 of the engine's 162 windows and on 418 of the
  top's 2,088, as the sign-off draws them.
- Power and drop rest on the SRAM's typical-only view, so they are
  estimates.
- ``make equiv-mutants`` was not run.

.. image:: r30_top_final.png
   :alt: the routed top of run r30

.. image:: r30_engine_final.png
   :alt: the routed engine of run r30
