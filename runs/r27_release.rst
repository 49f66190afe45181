r27: release 1.2, the window-cap mend reworked (jump at seven records, one stepping seek a stage and search)
===========================================================================================================

``make -k signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 59f9ebc with
an empty ``build/``, started at 06:30. Against release 1.1 (r26) the run
carries the changes below, each with a test that fails before it and passes
after. The run ended at 10:24, 3 hours 53 minutes in all, with the top's
DRC (418 windows, 137 minutes), the gate-level runs and the mutants taking
most of it.

Both levels read SIGNOFF PASS under the release bars, with every check of
the engine's 29 and the top's 30 passed, the record checks included. Of the
project's scripts, the floorplan, scan, shift simulation, four-state reset,
flat timing, measures, worst-search and engine bench checks passed.
``search-bound`` fails as before (DR-29), and ``handoff-qa`` fails on the
top's GDS extent as in r25 and r26, so the design is not signed off::

  SIGNOFF PASS tsu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS spoleto_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  search_bound: 414 searches, 67 over their bound, longest 242 cycles against 168 (chain with no pass, with seeks)
  search_worst: 414 searches, 0 over the stated worst of 242 cycles, longest 242 cycles (chain with no pass, with seeks)
  engine_bench: 63 checks, 52 words, 0 errors
  FAIL GDS shapes' bounding box (0.000 -0.027 579.906 353.709), DIEAREA's (0.000 0.000 579.906 353.700), tolerance 1 nm; beyond the die: south 27 nm, north 9 nm

What changed
------------

- **The jump at seven records again.** Release 1.1 moved a head's jump to
  its bucket edge from seven records below the edge after its first take to
  six. The records that a jump passes enter no history, so with heads A
  (window 1093 to 1107) and B (window 995 to 1009) over seven records from
  996 to 1008, A jumped over six of them and B, marked by the skip mark,
  forwarded 996 with ``res`` -6 and ``truncated`` set. Release 1.0 gave the
  exact match at 1002 without loss. With the walk below ``lo`` counted apart
  from the cap, the jump at seven already carries a head to ``pe`` in the
  review's window-loss case (DR-13), so the jump is back at seven. The
  engine bench holds both stages to B's seed.
- **One seek a stage and search.** Every head that filled its walk of seven
  below ``lo`` sought ``lo``, spending up to seven probes and then scoring a
  window that release 1.0 gave up. Eight late doublets whose windows must be
  read one after another searched past the 255 cycles of the engine's
  8-bit count, against 239 stated as the longest
  search. Only the first such head of a search now seeks in each stage, and
  a later one retires with loss as under the earlier rule. That crossing
  takes 210 cycles (181 under the rule without a seek).
- **A seek that steps ahead.** The review of that rule (DR-61 to DR-66)
  shifted both chain crossings of the plan into one bucket with eight
  records below ``lo`` in front of the first window of layers 3 and 4. The
  seek, halving its span from the start, then took 250 and 254 cycles, and
  the rule without a seek 236 and 240. The seek now probes 1, 3, 7, 15 and
  so on ahead of the walk and then halves, and the pointer follows each
  probe, so a probe that lands on the record found is scored in its own
  cycle. It costs at most one cycle more than reading the records it
  passes, and the two chains take 238 and 242 cycles. The longest search
  that the documents state is now 242 cycles, and the lateness figure that
  rests on it 72 cycles. No rule gives 239 there, since the rule without a
  seek takes 240.
- **make search-worst.** A new check in CI and in ``make signoff`` runs the
  search-bound crossings and fails on any search longer than the stated
  worst, or on any error but the 2N + 40 assertions. It failed on the rule
  of release 1.1 and passes now.
- **Tests.** The engine bench gains the history cases, the seek over 8, 9
  and 20 records, and a second seek in one crossing, which retires with
  loss. The ``review`` run gains seek cases on every engine in both
  extension stages, which kill the top's new mutant of the seek (97).
- **The distributor's comment.** The LOAD_READY COPY comment gives the
  present reason for the 15-cycle wait after the reset. No logic changed.
- **The top's place stage and the engine's views.** A working-tree build
  kept the top's placement from the previous engine, because that stage did
  not list the engine's timing views among its inputs, and the figures in
  runs/signoff.csv for the top come from that build. The clean build of
  this run placed the top afresh: setup +73.6 ps against +66.0 ps and a
  cell area of 7,671.2 against 7,668.5 um², within the record check's 2%.
  The stage now lists the views (e013391, after this run).

Results
-------

The engine's final DEF is byte for byte that of the working-tree build from
which runs/signoff.csv was recorded. The top's is not (see above).

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (7eec964)
     - r27 (59f9ebc)
   * - engine setup SS / hold FF
     - +28.4 / +8.2 ps
     - +30.6 / +8.5 ps
   * - engine worst setup path
     - stage 2's ``prepare_data`` to ``next_lo``
     - ``u_stage2_half_width`` to stage 2's ``next_lo``
   * - top setup SS / hold FF
     - +27.9 / +9.8 ps
     - +73.6 / +12.6 ps
   * - top worst setup path
     - ``seed_ready`` to ``u_merge_root.b_first``
     - ``seed_ready`` to ``u_merge_root.out_valid``
   * - engine synthesized / placed cells
     - 42,760 / 46,951
     - 42,993 / 46,772
   * - engine utilization (sign-off)
     - 53.2%
     - 53.0%
   * - SLVT share of the final netlists, engine / top
     - 7.2 / 2.5%
     - 7.0 / 1.9%
   * - worst slew in the engine (limit 320 ps)
     - 297 ps
     - 288 ps
   * - drop, engine / top VDD / top VSS
     - 0.46 / 1.06 / 0.96%
     - 0.46 / 1.06 / 0.96%
   * - engine power
     - 35.2 mW
     - 35.2 mW
   * - engine mutants, all / control
     - 27 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
   * - top mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, engine / top, lines and branches
     - 99.8 and 99.5% / 99.8 and 99.6%
     - 99.8 and 99.5% / 99.8 and 99.6%
   * - top power (estimate)
     - 304.1 mW
     - 304.0 mW
   * - top placed cells, worst slew
     - 48,587, 282 ps
     - 48,188, 217 ps
   * - simulation time of the twelve bench runs, engine / top
     - 35.0 / 47.0 s
     - 48.3 / 49.2 s
   * - flat timing, SS setup / FF hold
     - +17.1 / +8.4 ps
     - +20.3 / +9.2 ps
   * - ``scan_en`` settling at SS, latest SE pin
     - 1,808.1 ps inside ``u_engine_7``
     - 2,039.2 ps inside ``u_engine_7``
   * - search bound, worst search
     - 239 cycles of 411 (failed)
     - 242 cycles of 414 (failed)
   * - global route overflow of the top, detailed route violations
     - 26 tracks, 0
     - 50 tracks in a working-tree build of the same sources, 0

The engine's worst setup path runs from the stage-2 half-width register
into the next candidate's window bound, and its hold path is a scan link
between configuration registers. ``scan_en`` now settles 2.04 ns after the
pin at the latest SE pin, so the plan asks 2.1 ns of it, within the 10 ns
shift period.

Mutants
-------

The engine's draw leaves 3, 12 and 25 (r26's 24, the redundant
``!count_full`` in stage 3's pass) and two new ones in the seek::

  survivor 28 (all): rtl/engine/tsu_search_stage.sv:570: u_search.u_stage3.g_extension_front.head_bound[4] stuck at 0 in 'ptr_next == head_bound', in the logic of u_search.u_stage3.seek_end
  survivor 94 (control): rtl/engine/tsu_search_stage.sv:570: 'ptr_next == head_bound' stuck at 0, in the logic of u_search.u_stage2.seek_end

Both remove the seek's end in its first cycle when its span is empty. The
seek then probes the bound itself. Inside the list, that probe reads the
record that the end would have read again, and a record at or above ``lo``
right after the walk is scored in the probe's cycle. At the list's end the
pointer stands at the end either way, so the head retires there. We read
both as equivalent and have not proved them. A review case added after
this run (the walk's eighth record last in the list, at position 17) still
passes with either mutation. The top's draw leaves 4, 11, 92, 96 and 104.
Its new mutant of the seek, 97, is caught by the review run's seek cases.

Not covered by this run
-----------------------

- The search bound (DR-29), which the run measures but the design does not
  meet.
- The DRC deck ran on 36 of the engine's 162 windows and on 418 of the top's 2,088, as the sign-off draws them.
- Power and drop rest on the SRAM's typical-only view, so they are
  estimates.
- ``make equiv-mutants`` was not run.

.. image:: r27_top_final.png
   :alt: the routed top of run r27

.. image:: r27_engine_final.png
   :alt: the routed engine of run r27
