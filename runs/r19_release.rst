r19: DR-13's forward jump with the run-on left channel, both levels from a clean checkout
=========================================================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 05d0dcb with an
empty ``build/``. The sources are those of r17 with DR-13's forward jump in
the engine (156.924 by 79.65 um) and the top's floorplan of r18, with the
fixes of review rows DR-35, DR-38 and DR-39: lanes 0 and 1 back on the notch's
lower edge as M7 pins beside its corner, their port stage in the spine, and
the hand-off abstract opened over each lane pin. Both levels give SIGNOFF
PASS, and the scripts of ``make signoff`` pass. The figures are in
runs/signoff.csv.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r19
   * - engine sign-off
     - PASS (26 checks)
     - PASS (26 checks)
   * - top sign-off
     - PASS (28 checks)
     - PASS (28 checks)
   * - engine setup SS / hold
     - +37.3 / +8.7 ps
     - +22.2 / +9.1 ps
   * - engine drop, mutants all / control
     - 0.45%, 27 of 30 / 20 of 20
     - 0.48%, 27 of 30 / 20 of 20
   * - top setup SS / hold (both corners)
     - +90.3 / +9.5 ps
     - +88.0 / +6.8 ps
   * - top drop VDD / VSS (limit 1.3%)
     - 1.14 / 0.98%
     - 1.16 / 0.63%
   * - top worst slew (limit 320 ps)
     - 293 ps
     - 236 ps
   * - top mutants, all / control
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - ``bench_cycles_per_crossing`` / completion slope
     - 20.38 / 22.03
     - 20.38 / 22.03
   * - top cells synthesized / final
     - 37,263 / 46,187
     - 37,263 / 46,591
   * - top power (workload, TT)
     - 268.6 mW
     - 279.2 mW

Sign-off lines::

  SIGNOFF PASS tsu_engine: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS spoleto_tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  slack setup/func/SS pass 0.08804 ns (at least 0), seed_ready to u_merge_root.a_older$_DFF_P_/D
  drop/VDD pass 1.1609 % (at most 1.3), 8.13 mV at u_engine_4 (78.462, 152.166)
  slew/func/SS pass 0 pins over; worst rebuffer1411/A 0.2363 ns (at most 0.32)

Flat timing: +15.3 ps setup at SS inside an engine, +22.3 ps hold at SS and
+7.1 ps at FF on ``hwdata[20]`` into the AHB bridge. Engine utilization by
the project's measure is 51.7%.

.. image:: r19_top_final.png
   :alt: the routed top of run r19

What failed or went unchecked
-----------------------------

- The top's global route ended with 1,091 tracks of overflow, mostly on M2,
  M4 and M6 (123 in r18), from the lane 0 and 1 port stage in the spine. The
  detailed route closed to no markers in 189 s, so this was not pursued.
- The notch takes 31.7% of the box's width against about 35% (DR-36, open).
- ``lock`` reads N/A in a fresh clone. DRC ran on the deck's default draw
  of windows.
