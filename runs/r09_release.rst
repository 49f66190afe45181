r09: both levels from a clean checkout
======================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 1771a12 with an
empty ``build/``. It rebuilt both levels from the sources to GDS, ran the
sign-off command on each and then the project's own checks. Its figures are
in runs/signoff.csv.

What changed since r05 and r06
------------------------------

- RTL: the merge tree passes crossings interleaved, word by word (DR-12), and
  stages 2 and 3 score around the extrapolation with the crossing's
  window-loss flag and counter (DR-13). RTL freeze is declared here.
- The engine's core is sized for 52% of the final cell area by the
  utilization measure, and its frozen pins follow the north edge and stay
  centred on the clock.
- The top: core chains pass their engine first, the scan-enable tree of r07,
  the grid of r08, the list RAM drawn from its LEF pins in the merged GDS,
  and a global route that leaves the spine's overflow to the detailed
  router.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05 / r06
     - r09
   * - engine sign-off
     - PASS
     - PASS (26 checks)
   * - engine setup SS / hold FF
     - +44.3 / +9.0 ps
     - +37.3 / +8.7 ps
   * - engine drop VDD / VSS (limit 0.7%)
     - 0.64 / 0.66%
     - 0.44 / 0.45%
   * - engine utilization, cells synthesized / routed
     - 54.8%, 25,553 / 28,321
     - 52.0%, 27,737 / 30,851
   * - top sign-off
     - FAIL: ir, drc, equiv, rtl
     - FAIL: ir, electrical; goals open
   * - top setup SS / hold FF
     - +85.2 / +11.3 ps
     - +74.7 / +6.0 ps
   * - top drop VDD / VSS (limit 1.3%)
     - 3.02 / 2.43%
     - 2.03 / 2.28%
   * - top DRC markers
     - 801
     - 0
   * - top cells synthesized / routed
     - 36,639 / 65,778
     - 35,424 / 44,242
   * - top die
     - 445.9 x 278.1 um
     - 472.7 x 291.1 um
   * - throughput figure (goal 22.0)
     - 21.99
     - 22.10 (open, DR-12)

Report lines::

  SIGNOFF PASS tsu_engine: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  FAIL  ir           0 of 2 items passed, 538 s
          fail drop/VDD: 2.031 % (at most 1.3), 14.2 mV at input9833 (161.811, 279.45)
          fail drop/VSS: 2.284 % (at most 1.3), 16 mV at hold11816 (161.865, 281.34)
  FAIL  electrical   7 of 13 items passed, 404 s
          fail slew/func/SS: 15 pins over; worst remap11730/C 0.5984 ns (at most 0.32)
  SIGNOFF FAIL spoleto_tsu (not signed off): 25 passed; failed: ir, electrical; open: goals

The project's own checks: the scan shift simulation passes every chain at
both levels, flat timing passes at every corner and mode (worst setup
+31.0 ps inside ``u_engine_2``, worst hold +8.6 ps at FF within the top),
and the measures pass (utilization 52.0%, channels 11.88 and 11.99 um, SLVT
3.5% and 2.9%). The scan check of the final top netlist misses: it traces
chains 7 and 13 to a flop with no scan load, while the shift simulation
passes those chains on the same netlist. That is not traced yet.

Causes and what followed
------------------------

- The drop. The sign-off's bump points were typed for the die of r06, so
  the grown die had no bump along its top strip and right column. Run r10
  gives the points for the die as built. The worst cells, the input buffers
  of lanes 2 and 3 at the west end of the top strip, still read 1.74% and
  2.28%, because the strip's rails there have no M7 feed near the notch.
- Slew. Detailed routing detoured nets of the crowded left channel beyond
  their global routes. Run r10 adds an ECO stage on the routed database.
- Not run: LVS from a device deck (the kit has none), antenna checks (not
  applicable), and hand-off views of the top.

.. image:: r09_top_placed.png
   :alt: the placed top of run r09
