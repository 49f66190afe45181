r06: the top routes, its clock meets the engines
=================================================

This run takes the top from the synthesized netlist of the one-hot FIFO read
to a clean detailed route, an extracted SPEF and a full sign-off run, on the
engine's hand-off views of run r05.

Cause
-----

Every engine has its 314 signal pins on its north edge, on M5. In the first
pass the lower row stood in R0 and the middle row mirrored, so six engines,
about 1,880 pins, faced the 11.88 um spine. The broadcast repeaters, three
merge nodes and the lanes 0 and 1 half sat there as well. Global routing
overflowed by 40,119 tracks on 33,514 gcell edges, 7.2% of the die, with the
tightest gcell at 514% of capacity at the junction of the trunk and the spine.
One detailed-route round left 101,886 markers, 55,000 of them in the spine (y
70 to 90 um) and 26,600 at the mouth of the left channel under the notch.

Three smaller faults were hidden by the congestion:

- The router takes the notch for an obstruction. Every lane pin touched a
  notch edge, so each pin gave a short and a line-end marker there (272 in
  all), and no wire can mend them.
- The tree was built with a skew limit of 30 ps, below the reserve of about
  50 ps that the tree builder keeps back for legalizing and routing, so it
  did not balance the registers. The tree's latencies spread from 346 to
  577 ps.
- In the first trial of the new floorplan, six registers of the lane 0 and 1
  port stage had clock slews of 155 to 163 ps. Their leaf buffers stood in
  the 4 um gap right of the notch corner, which touches the left channel only
  at the corner, so the wires went round. The register with the 151 ps slew
  in the first pass was not traced.

Fix
---

- The lower row is mirrored to face a new 21.6 um strip along the south edge
  of the die, which is not a channel between engines. Only the middle row
  faces the spine, and the spine, the vertical channels and the gap keep their
  widths (11.88, 11.61 and 4.05 um). The die grows from 256.5 to 278.1 um.
- Global placement sees partial blockages that cap the cell density at 40% in
  the spine and the left channel and at 15% in the trunk. They are removed
  before legalization, which would take them as hard. The 64 registers of
  the lane 0 and 1 port stage are held to the top 10.8 um of the left channel.
  The gap has no rows.
- The lane pins stop 0.072 um short of the notch, and the lane 0 and 1 pins
  take every third M5 track.
- The tree is built with a skew limit of 60 ps.
- Global routing no longer accepts overflow, slew, load and timing are
  repaired on the global routes, and detailed routing runs until it is clean,
  within 2,400 s. The repair of slew on the global routes is needed for the
  scan enable nets that reach the lane 0 and 1 port stage round the notch.
  A sign-off run on the layout without it read up to 0.82 ns on them, against
  a limit of 0.32 ns. It also buffers most
  nets into or over an engine against crosstalk, 11,300 buffers that cost 92
  ps of the final setup slack at SS.
- The rail stacks from M1 to M7 get a cut pitch of 0.078 um, as the V6 arrays
  elsewhere have.
- M8 and M9 are 1.7 um straps on a 5.4 um pitch (from 1.6 um on 21.6 um), and
  each engine column gets a pair of M7 straps midway between the core pairs.
  The bump points are on every strap of the net under each pad.
- The check of unconstrained endpoints now runs in the clock-tree, route and
  parasitics stages as well. With two corners loaded the timer lists the
  nine inputs that nothing reads (``htrans[0]`` and bits 30:29 of each lane).
  These are now found from the netlist and taken off the list, and anything
  else stops the stage. With the output delay of ``seed_valid`` removed from a
  loaded copy of the clock-tree database, the check stopped as it should.

Results
-------

The first pass ran on the earlier synthesis of the top and on the engine's
hand-off views from before the end of run r05. This run uses the one-hot FIFO
read and the views of r05. The first pass ended at the detailed route, so it
has no extracted figures.

.. list-table:: First pass against this run (slack in ps)
   :header-rows: 1

   * - figure
     - first pass
     - this run
   * - die
     - 445.878 x 256.5 um
     - 445.878 x 278.1 um
   * - placement, SS setup WNS (ideal clocks)
     - +68.7
     - +2.6
   * - cells after the tree (taps and fill)
     - 53,798 (4,113)
     - 53,738 (5,040)
   * - clock tree latency, slowest register clock slew
     - 346 to 577 ps, 151 ps
     - 291 to 449 ps, 38 ps
   * - global route overflow
     - 40,119 tracks on 33,514 edges, 7.2% of the die, tightest 514%
     - 271 tracks on 241 edges over the adjusted capacity, all with free
       tracks, 0.1% of the die, tightest 123%
   * - global route, SS setup WNS / TNS
     - -321.8 / -12,056.8
     - +20.8 / 0
   * - global route, SS hold WNS / TNS
     - -10.9 / -10.9
     - +22.7 / 0
   * - global route, FF setup WNS
     - +199.8
     - +304.2
   * - global route, FF hold WNS / TNS
     - -23.3 / -300.9
     - -12.6 / -286.2
   * - after repair on global routes, SS setup WNS / TNS, FF hold WNS
     - not repaired
     - -34.6 / -352.7, +11.6
   * - detailed route markers
     - 101,886 after one round
     - 0 after six rounds, in 35 s
   * - cells after routing (taps and fill)
     - 53,798 (not repaired)
     - 65,786 (109,457)
   * - extracted, SS setup / hold WNS
     - not extracted
     - +72.9 / +27.7
   * - extracted, FF setup / hold WNS
     - not extracted
     - +302.1 / +11.5
   * - flat timing (make flat-timing), func SS setup / hold
     - -260 (lane FIFO read)
     - +31.0 / +26.9
   * - flat timing, func FF setup / hold
     - not run
     - +285.9 / +10.1

The stage reports of this run read::

    cells 65786 (taps and fill 109457)
    SS setup wns 72.9 tns 0.0 hold wns 27.7 tns 0.0
    FF setup wns 302.1 tns 0.0 hold wns 11.5 tns 0.0

The engines and the top's registers now line up. ``make measures`` on the
final layout reads the top's clk registers and the engines' own registers
together (clk+engines) at 361.0 to 428.1 ps at SS, a spread of 67.1 ps, and
224.9 to 274.1 ps at FF, a spread of 49.2 ps. In the first pass the engines'
registers came at 438 ps and the top's at 606 to 639 ps at SS. Flat timing
reads the clock over both levels, with derates, as 343 to 449 ps at SS and 214
to 287 ps at FF. The worst crossing into the engines has 178 ps of setup and
124 ps of hold at SS, and out of them 134 and 106 ps. The worst flat setup
slack (+31.0 ps) was the same on every layout of this run, which points to a
path inside an engine. The flat report does not name it.

.. image:: r06_top_final.png

The picture is the final DEF drawn at 0.8 um a pixel by
``scripts/layout_image.tcl``, reduced to 64 colours. The dense M8 and M9
straps cover most of it.

Sign-off
--------

The full sign-off of the top (all checks, four jobs) ran on this layout and
ended in FAIL, with 25 checks passed and four not applicable. The checks
that did not pass are these.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ir
     - 3.02% on VDD and 2.43% on VSS, at most 1.3%
   * - drc
     - 776 markers of M4.W.3 and 25 of V1.S.3, on 252 of the 1,260 windows
   * - equiv, rtl
     - did not start (see below)
   * - record
     - no row for the top in the run table of sign-off figures

Slack, clocks, electrical, constrained, routing, grid, lvs, gatesim, bench,
coverage, mutants and levels passed. The V6.S.1-2-3 markers of the grid (33,038
in the first pass) and the V4, V5, M4.S.2 and M5.S.2 markers of the unfinished
route are gone. The M4.W.3 markers lie within 1.6 um inside the east and west
edges of the engines, beside the RAM stacks, and the first pass had 916 of them
there. The engine's own sign-off passes its deck, so where they come from is
not settled. The V1.S.3 markers are in the two strips.

Open
----

- Static drop is over the top's limit of 1.3%. On this layout sign-off read
  3.02% on VDD and 2.43% on VSS, both worst at ``u_engine_4``, and 1.8% and
  1.9% at the worst standard cells, in the trunk beside the lower row. With
  the first-pass grid this floorplan read 6.64% and 5.95%, and with the wide
  M8 and M9 alone 3.14% and 2.95%. Each engine draws about 55 mA, which makes
  about 3 W/mm2 over the die. M7 at a 5.4 um pitch in the channels as well
  failed global routing at the junction of the left channel and the spine.
  What remains to try is straps on M2 to M4 in the channels for the rails and
  more M7 over the engines. At this power density a closer bump pitch may be
  needed too, which the package assumption would have to allow.
- Global routing still reports its tightest gcell at the junction of the left
  channel and the spine, beside the west pins of ``u_engine_6``. Detailed
  routing closed it in this run, but the margin there is small.
- The lane pins no longer touch the notch edges, so the wires of the link
  receiver must cross 0.072 um of the die to reach them.
- The floorplan check (``make check-floorplan-top``) misses five targets on
  this layout, because it still expects the lower row in R0 (three misses)
  and the lane pins on the notch edges (two). The plan's table of top regions
  also still shows the old rows.
- The equivalence and RTL checks of sign-off stop before they start, because
  the scan ports listed as inserted at the layout stage include
  ``u_engine_*/scan_in*``, which sign-off reports as matching no port of the
  final netlist. That entry was not changed in this run.

Sign-off with the recorded figures
----------------------------------

The full run on this layout that wrote the top's row of runs/signoff.csv
(sources 7fc63e2, with the scan-port entry of the configuration restored)
ended:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 376 s
           fail macros: 16 of 1576 macro inputs differ from the synthesised netlist: u_engine_7/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed, 446 s
   FAIL  ir           drop/VDD: 3.0226 % (at most 1.3), 21.2 mV at u_engine_4
                      drop/VSS: 2.4301 % (at most 1.3), 17 mV at u_engine_4
   FAIL  drc          rule/M4.W.3: 776, rule/V1.S.3: 25
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.085204 hold_slack_ns=0.011329 power_mw=327.66 synth_cells=36639
   SIGNOFF FAIL spoleto_tsu (not signed off): 25 passed; failed: equiv, rtl, ir, drc

The four misses stand in signoff/pending with these figures, so the next run
reads OPEN. The equivalence miss comes from the chain order: each core chain
passes the top's share of flops before its engine, so the final netlist feeds
every engine's ``scan_in`` from a top flop where the RTL feeds it from the
port. With ``scan_en`` at 0 neither is read. Reordering each chain to pass its
engine first, as the plan describes, keeps the engines' inputs as the RTL has
them.
