r17: oldest-first merging, both levels from a clean checkout
============================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of c88628c with an
empty ``build/``. The sources are those of r13 with the merge nodes of
DR-12: every node passes the older crossing's word first, by the serial order
of the 8-bit crossing field, and takes its children in turn only when neither
is older. The engine is unchanged. Its figures are in runs/signoff.csv.

Cause
-----

With the round-robin tree the engine that takes every 64-track crossing of
the output pattern was never idle (22.00 cycles a crossing, no margin): its
64 seeds left only in the output cycles that the seven small crossings left
free. The output itself carries 169 words in 176 cycles, so only the order of
service was at fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r17
   * - engine sign-off
     - PASS (26 checks)
     - PASS (26 checks)
   * - top sign-off
     - PASS (28 checks)
     - PASS (28 checks)
   * - ``bench_cycles_per_crossing`` / completion slope
     - 22.00 / 22.03
     - 20.38 / 22.03
   * - busiest engine, busy cycles per crossing (``review``)
     - 176
     - 163
   * - top setup SS / hold FF
     - +75.3 / +9.2 ps
     - +90.3 / +9.5 ps
   * - top drop VDD / VSS (limit 1.3%)
     - 1.13 / 0.98%
     - 1.14 / 0.98%
   * - top worst slew (limit 320 ps)
     - 306 ps
     - 293 ps
   * - top mutants, all / control
     - 30 of 30 / 16 of 20
     - 29 of 30 / 15 of 20
   * - top cells synthesized / final
     - 35,424 / 44,458
     - 37,263 / 46,187
   * - top power (workload, TT)
     - 268.0 mW
     - 268.6 mW

The top's sign-off ends::

  PASS  slack        36 of 36 items passed, 833 s
  PASS  ir           2 of 2 items passed, 2155 s
  PASS  mutants      2 of 2 items passed, 4689 s
  PASS  drc          3 of 3 items passed, 5807 s
  SIGNOFF PASS spoleto_tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst setup path at SS is ``seed_ready`` into the root's age decision
(``u_merge_root.a_older``), +90.3 ps. The worst slew is on
``load_slew8632/A``, a net from the north strip to the left channel, which
the router's extraction read at 272 ps, over the ECO stage's 256 ps, and the
sign-off at 293 ps. The project's own checks passed in the same run: the
scan check and shift simulation of all 17 chains, the four-state check (27
control outputs known), the measures (engine 52.0%, channels 11.88 and
11.99 um) and flat timing::

  PASS flat func SS setup: worst slack 31.01 ps, TNS 0.00 ps, ... inside u_engine_4
  PASS flat func FF hold: worst slack 9.54 ps, TNS 0.00 ps, u_lane_pipe_low.stages[1][4]$_DFF_P_/QN to u_lane_pipe_low.stages[1][5]$_DFF_P_/SI, within the top, through no engine

Not checked: the order of service with crossing numbers that do not count up
(DR-23), and the age window of the merge nodes, which the plan derives and
estimates. Two mutants of the merge tree survive and are listed misses. The
``lock`` check is not applicable in a fresh clone. The picture is the final
top, with the supply layers faint.

.. image:: r17_top_final.png
