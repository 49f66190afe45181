r31: release 1.4, the search reads its lists ahead
==================================================

``make -k signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 57aab34 with
an empty ``build/``, started at 23:35. Against release 1.3 (r30) the run
carries a search in which every stage reads its list up to 32 records ahead
of its candidates and decides four records a cycle, a layer-1 fetch that
passes over keys with nothing in reach, and a larger engine outline, with
the layout of both levels built again. The layout of both levels finished
at 00:00; the final DEFs are byte for byte those of the working-tree build
from which runs/signoff.csv was recorded.

The engine's sign-off ended at 01:45::

  SIGNOFF FAIL tsu_engine (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults
  fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
  cell_area_um2 fail 10442, recorded as 7483 (within 150)

The top's sign-off had passed 25 checks (lock, size, placement, structure,
design, equiv, crossings, rtl, grid, lvs, power, macros, bench, parasitics,
electrical, slack, corners, ir, coverage, exceptions, clocks, constrained,
sdc, routing, gatesim) when the session's time ran out, with its DRC
windows and its mutants still running; the run was stopped there, so the
top has no verdict in r31 and its DRC, mutant and record checks were not
seen. The project's own scripts did not run in this clone. On the
working-tree build of the same sources, ``make flat-timing measures
handoff-qa`` gave the figures below; the hand-off QA fails on the top's GDS
extent, as in r25 to r30.

What changed
------------

- **Reading ahead.** Each stage reads its list RAM in list order, one record
  a cycle, into 32 slots indexed by position, whether a candidate is there
  or not, and keeps the four records at its pointer in registers. A head
  passes, walks, scores and retires over those four in one cycle, with the
  results of one record a cycle, and a seek moves to the first record at or
  above ``lo`` when the slots hold it, or probes the list otherwise.
- **Keys with nothing in reach.** A layer-1 key whose window lies between
  stage 1's newest history record and the record at its pointer is not
  queued, and the fetch probes layer 1 for the first key that reaches that
  record.
- **Outline.** 62,555 synthesized cells (43,476 before) in 209.196 by
  105.84 um (22,141 um²), sized for 52%; the top's box is 680.94 by 408.78
  um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (a7e70f8)
     - r31 (57aab34)
   * - engine setup SS / hold FF
     - +63.0 / +8.4 ps
     - +34.7 / +8.9 ps
   * - engine worst setup / hold path
     - stage 3's ``prepare_part`` / a scan input of stage 1's lane copy
     - a clusterer's store / a lane input into a clusterer's scan input
   * - top setup SS / hold FF
     - +105.5 / +9.2 ps
     - +54.4 / +6.7 ps
   * - top worst setup / hold path
     - lane 1's pending counter / ``lane3_data[25]``
     - ``seed_ready`` into the merge root / ``htrans[1]`` into the AHB slave
   * - engine synthesized / placed cells
     - 43,476 / 47,753
     - 62,555 / 67,795
   * - engine utilization (sign-off)
     - 54.2%
     - 52.3%
   * - SLVT share of the final netlists, engine / top
     - 6.0 / 2.0%
     - 9.5 / 2.1%
   * - worst slew, engine / top (limit 320 ps)
     - 213 / 215 ps
     - 235 / 238 ps
   * - drop, engine / top VDD / top VSS
     - 0.45 / 1.07 / 0.96%
     - 0.58 / 0.79 / 0.91% (the top's read from the check's node voltages)
   * - power, engine (estimate)
     - 35.3 mW
     - 39.5 mW
   * - engine mutants, all / control
     - 26 of 30 / 19 of 20
     - 23 of 30 / 19 of 20 (26 of 30 after the run, below)
   * - coverage, engine, lines and branches
     - 99.8 and 99.5%
     - 99.8 and 99.4%
   * - simulation time of the twelve bench runs, engine
     - 49.8 s
     - 47.8 s
   * - flat timing, SS setup / FF hold
     - +49.4 / +9.9 ps
     - +19.4 / +5.0 ps (working-tree build)
   * - ``scan_en`` settling at SS, latest SE pin
     - 1,593.4 ps
     - 1,807.5 ps (working-tree build)
   * - throughput (``bench_cycles_per_crossing``)
     - 18.00
     - 18.00
   * - search bound, longest search of the check
     - 244 cycles of 417 (8 over)
     - 190 cycles of 423 (2 over), at the commit that adds the climbed crossing
   * - DRC, LVS
     - 0 / pass at both levels
     - engine 0 markers beyond the stock block's, LVS pass at both levels; the top's DRC not seen

The setup margins fell at both levels: the engine's worst path is now a
clusterer's store (the search's paths lie above it), and the top's is
``seed_ready`` into the merge root, whose fan-out reaches farther in the
larger box. The top's hold repair works to a margin of 4 ps, and its worst
hold path, an AHB input, is 6.7 ps. All are met, but several margins that
release 1.3 stated are smaller, and the engine's SLVT share rose from 6.0
to 9.5% (limit 28%). These stay open.

Mutants
-------

Seven mutants of the engine's draw survived, five of them in the new
search. After the run the review test gained three cases: a stage-3 head
whose empty window walks past a far index entry (mutant 31, an empty window
that jumps), a head whose eight history records all lie below the next
head's ``lo`` while that head scores exactly seven (mutant 16, one lane's
lower bound inverted), and the late-tail crossing held to 2N + 40 and the
seed path (mutant 8, the fetch's key test; it took 200 cycles against 178).
``signoff run signoff/tsu_engine.toml --only mutants`` on a0d7701 then
read::

  PASS  mutants      2 of 2 items passed, 1062 s
  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Survivors 3 and 12 are those of release 1.3; 20 (the slots' live test in
stage 2's seek), 27 (stage 3's window validity) and 101 (the probe search's
span in stage 2) have no proof or catching case.

Not checked
-----------

- The top's DRC, mutants and record check, and the project's scripts in the
  release clone (the run was stopped).
- The record check of both levels: the clone held release 1.3's
  runs/signoff.csv, so it compared the new figures with the old ones. The
  working-tree run of the same sources wrote the new file.
- make equiv-mutants.
