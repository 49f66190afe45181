r13: M2 rails at the top, both levels from a clean checkout
============================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 4e8097f with an
empty ``build/``. It rebuilt both levels from the sources to GDS, ran the
sign-off command on each and then the project's own checks. Its figures are
in runs/signoff.csv until a later release run replaces them.

The drop of r12
---------------

Run r12 left the top open on one item::

  OPEN  ir           1 of 2 items passed, 623 s
          fail drop/VDD: 1.3714 % (at most 1.3), 9.6 mV at clkbuf_leaf_9_clk (69.714, 11.61)

The rows around that place read about 3 mV. The extra 6.6 mV was lateral
drop along one 0.018 um M1 rail, which carried two clock-tree buffers
(``clkbuf_11_0__f_clk``, BUFx8, and ``clkbuf_leaf_9_clk``, BUFx12f) midway
between VDD straps 8.3 um apart. The top fed its rows from M1 alone, while
the engine has M5 straps every 2.7 um.

Fix
---

Every top row now has an M2 rail on its M1 rail, joined by V1 cuts along its
whole length, and the rail straps' via stacks start on M2. That halves the
rail resistance between straps everywhere, without moving a strap. Two
further changes came with it:

- The rail stacks near block pins are still removed, but the M1 to M2 arrays
  are not. The first try removed them too, and the placement stage's
  connectivity check stopped on 32 rows cut off from VDD (PSM-0069).
- The V1 rows under the straps are gone with the stacks' M1 landing, so the
  step that reduced them to one cut was taken out.
- Both rail pair offsets are taken modulo the 10.8 um pitch. The second was
  18.836 um, so pdngen left out its pair beside the west edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - engine sign-off
     - PASS
     - PASS (26 checks)
   * - engine setup SS / hold FF
     - +37.3 / +8.7 ps
     - +37.3 / +8.7 ps
   * - top sign-off
     - OPEN: ir (27 checks pass)
     - PASS (28 checks)
   * - top setup SS / hold FF
     - +152.3 / +4.0 ps
     - +75.3 / +9.2 ps
   * - top drop VDD / VSS (limit 1.3%)
     - 1.37 / 1.17%
     - 1.13 / 0.98%
   * - drop at r12's worst place (69.7, 11.6)
     - 9.6 mV
     - 3.4 mV
   * - top cells synthesized / final
     - 35,424 / 44,682
     - 35,424 / 44,458

The worst VDD point is now inside an engine (``u_engine_4``), where the
engines' own current meets the top's.

The top's sign-off ends::

  PASS  ir           2 of 2 items passed, 1821 s
          note: static, with ideal supplies: VDD at the 573 points of power.sources; VSS at the 522 points of power.sources
  PASS  drc          3 of 3 items passed, 5807 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS spoleto_tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks all passed in the same run: floorplan, the scan
check of all 17 top chains, the shift simulation, the four-state reset check,
the measures (engine 52.0%, channels 11.88 and 11.99 um) and flat timing::

  PASS flat func SS setup: worst slack 31.01 ps, TNS 0.00 ps, ... inside u_engine_3, across no boundary
  PASS flat func FF hold: worst slack 9.52 ps, TNS 0.00 ps, haddr[6] to u_ahb.phase_addr[6]$_DFFE_PP_/D, within the top, through no engine

Top setup at SS fell from +152.3 to +75.3 ps. Its worst path now lies
inside the lane 1 distributor (``pending[0]`` to ``pending[15]``), where
r12's lay in the crossing-number queue. Top hold at FF rose from +4.0 to
+9.2 ps. The worst slew is 306 ps against the 320 ps limit, while the
router's extraction held it to 256 ps in the ECO stage. The ``lock`` check
is not applicable in a fresh clone, and it passes in the working checkout.
The layout below is the final top, with the supply layers faint.

.. image:: r13_top_final.png
