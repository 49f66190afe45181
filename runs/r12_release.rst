r12: both levels from a clean checkout
======================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 26e80a0 with an
empty ``build/``. It rebuilt both levels from the sources to GDS, ran the
sign-off command on each and then the project's own checks, all of which
passed. Its figures are in runs/signoff.csv.

What changed since r09
----------------------

- No RTL change (the freeze at 1771a12 holds). The testbench reads the
  sustained rate from each engine's steady spans, adds the DR-21 case (a core
  reset with eight crossings open) and tests for the surviving mutants.
- The top: the M7 pair at the notch (r11), the ECO stage's repair on the
  extracted wires to 80% of the slew limit (r11), and the hand-off views.
- The scan check traces clock inverters, so chains 7 and 13 of the final top
  netlist reach their ports.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r12
   * - engine sign-off
     - PASS
     - PASS (26 checks)
   * - engine setup SS / hold FF
     - +37.3 / +8.7 ps
     - +37.3 / +8.7 ps
   * - top sign-off
     - FAIL: ir, electrical; goals open
     - OPEN: ir (27 checks pass)
   * - top setup SS / hold FF
     - +74.7 / +6.0 ps
     - +152.3 / +4.0 ps
   * - top drop VDD / VSS (limit 1.3%)
     - 2.03 / 2.28%
     - 1.37 / 1.17%
   * - top slew pins over 320 ps at SS
     - 15
     - 0 (worst 286 ps)
   * - throughput (``bench_cycles_per_crossing``, goal 22)
     - 22.10
     - 22.00
   * - mutants engine / top
     - 26 / 28 of 30
     - 27 / 30 of 30
   * - flat timing setup / hold, SS and FF
     - +31.0 / +32.3, +304.0 / +8.6 ps
     - +31.0 / +25.2, +312.6 / +4.5 ps
   * - top cells synthesized / final
     - 35,424 / 44,242
     - 35,424 / 44,682

The top's sign-off ends::

  OPEN  ir           1 of 2 items passed, 623 s
          fail drop/VDD: 1.3714 % (at most 1.3), 9.6 mV at clkbuf_leaf_9_clk (69.714, 11.61) [open: ...]
  SIGNOFF OPEN spoleto_tsu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The one miss is a single row of the south strip, where two clock-tree
buffers (``clkbuf_11_0__f_clk`` and ``clkbuf_leaf_9_clk``) stand side by side
midway in the 8.3 um between two VDD straps, and draw 9.6 mV along the M1
rail. The rows above and below read 3 mV. The straps there are the channel
rail pairs, two in each 10.8 um, so their VDD straps alternate 2.5 and 8.3 um
apart. Not tried yet: an even strap spacing in the strips, M2 rails beside
the M1 rails, or keeping clock-tree buffers off the middle of a rail.

Top hold at FF is +4.0 ps, against the 4 ps margin the flow repairs to. The
``lock`` check is not applicable in a fresh clone.

.. image:: r12_top_placed.png
   :alt: the placed top of run r12
   :width: 400
