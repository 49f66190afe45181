Spoleto-TSU integration notes
=============================

Spoleto-TSU takes the hits of its quadrant from the link receiver, which also
occupies the notch of the block's L-shaped outline, and sends seeds to the
track fitter. The fabric configures it over AHB-Lite. Its ports, formats and
registers are defined in the Spoleto-TSU interface. The requirements below
fall on the neighbours, and the block's margins rest on them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 1.134 ns (881.7 MHz, 22 times the crossing rate). The block allows
       34 ps of setup and 8 ps of hold uncertainty.
   * - ``fabric_clk``
     - 4.0 ns (250 MHz), with no phase relation to ``clk``. The block allows
       120 ps of setup and 8 ps of hold uncertainty.
   * - ``rst_n``
     - Asynchronous assertion and release, low for at least 32 ``clk``
       cycles. Shared with the link receiver.
   * - ``fabric_rst_n``
     - Asynchronous assertion and release, low for at least 8 ``fabric_clk``
       cycles.
   * - ``scan_en``
     - Held at 0 in functional operation. In scan shift it is 1 and both
       clocks run at 10 ns (100 MHz).

Both clocks must run during either reset. A shorter reset pulse is not
guaranteed to clear the bridge between the clock domains, and the block may
then answer register accesses late or with stale data.

.. list-table:: Port timing in functional operation
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``laneN_valid``, ``laneN_last``, ``laneN_data``
     - ``clk``
     - input delay 400 ps
   * - ``crossing_valid``, ``crossing_number``
     - ``clk``
     - input delay 450 ps
   * - ``seed_ready``
     - ``clk``
     - input delay 570 ps
   * - ``seed_valid``, ``seed_data``
     - ``clk``
     - output delay 570 ps
   * - AHB inputs
     - ``fabric_clk``
     - input delay 2.0 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``fabric_clk``
     - output delay 2.0 ns

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners.

Link receiver
-------------

The receiver shares ``rst_n`` with the block. While ``rst_n`` is low it keeps
every ``laneN_valid`` and ``crossing_valid`` low. After the reset it restarts
every lane at a crossing boundary, and its first ``crossing_valid``
announces crossing index 0.

For every crossing the receiver must send:

- at least one word on every lane, an empty word with ``laneN_last`` set for
  a layer without hits
- the words of each lane in non-decreasing phi
- ``crossing_valid`` of crossing k no later than the first word of
  crossing k on any lane, and no earlier than the first word of crossing
  k - 8 on every lane

The lanes may run late after large crossings, within a bound. Word ``i`` of
crossing ``k`` on a lane (both from 0 after the reset) has lateness
a - (t0 + 22k + i), where ``a`` is the cycle in which it is presented and t0
is the latest cycle for which no word has negative lateness. **The
lateness of every word must stay at or below 140 cycles.** The bound assumes
at most 64 words a lane in a crossing, and every further word takes one cycle
off it. Within the bound no lane word and no crossing number is lost while
every search ends within ``2N + 40 + d`` cycles of its crossing's last lane
word, as the Spoleto-TSU interface requires of the engines (section
Throughput and overflow). The design's searches run longer on some dense
crossings. A single search past 174 cycles, the requirement at 64 hits with
the longest drain, takes each further cycle off the bound, and searches over
176 cycles in a row on one engine leave no bound. The interface gives the
design's longest search known (224 cycles) and the lateness that holds with
it (90 cycles). With the searches that the design makes today, no lateness
is guaranteed.

Beyond it the block stays framed and numbered but drops whole crossings. Each
dropped crossing returns one word with ``empty``, ``truncated`` and ``last``
set, and the drops are counted in ``LANE_DROPPED``, ``NUMBERS_LOST`` and
``ENGINE_DROPPED``. ``LANE_WAITED`` counts the crossings that found their list
buffer busy, which is the early sign of running close to the bound.

AHB master
----------

- Keep ``htrans`` at IDLE while ``fabric_rst_n`` is low.
- Make every access a word (``hsize`` = 2) on a word address. Anything else
  gets an ERROR response and changes nothing.
- Registers from 0x100 up are in the core domain. Their accesses take at
  most 16 ``fabric_clk`` wait states, and they get ERROR while the core is
  in reset. Read ``STATUS``
  before configuring after a core reset.
- Write the configuration before the lanes start, or while they are stopped.
  A write that completes before a crossing's first word reaches an engine
  applies to the whole crossing, but a crossing being searched during the
  write can see a mix of old and new values.

Track fitter
------------

The fitter takes words with ``seed_valid`` and ``seed_ready`` as the
Spoleto-TSU interface describes, and may hold ``seed_ready`` low at any time.
The eight engines send their seeds through a merge tree that passes one word
a cycle. At each node the word of the earlier announced crossing goes first,
by an index that the block keeps inside and never sends, so the order does
not depend on the link's numbering. Words of different crossings still
interleave on the stream, and a word that has passed a node stays ahead of
later arrivals there. The fitter must assemble crossings itself:

- Keep one open crossing for each ``crossing`` field seen without its
  ``last`` word, and append each word to the crossing with its field, in
  arrival order. That is the crossing's own order.
- Take a crossing as complete at its word with ``last`` set. An empty or
  dropped crossing arrives as that one word.
- Expect at most eight open crossings at once, each with up to 64 seeds.
  Their crossing indices span at most 176 crossings, so an 8-bit number never
  returns to an open crossing while the link receiver numbers crossings
  consecutively.
- Expect crossings to close out of announcement order. Only crossings eight
  apart (the same engine) keep their order.
- Watch the block's core reset ``rst_n``. A core reset ends every open
  crossing without its ``last`` word, up to eight of them at once. Discard
  them all when ``rst_n`` falls, together with any word taken while it is
  low. A crossing kept open across the reset would be joined to the first
  crossing after it with the same number.

A wait is not free. Once the engines' seed queues are full their searches
stop, the list buffers stay busy, and the lane FIFOs fill. Each cycle of such
a wait counts against the same 140-cycle margin as the lanes' lateness, so the
fitter's waits and the lanes' lateness together must stay within it. The
output carries one word a cycle, and at an average near 22 seeds a crossing
there is little spare rate to work off a backlog. A crossing never gives more
words than it has layer-1 lane words, so without waits the output keeps pace
with the lanes.

Placement
---------

- The block's outline is a 680.94 by 408.78 um box less the notch, 239,320
  um² in all. The link receiver occupies the notch, the top-left corner of
  the box, 238.572 by 163.62 um (35.0% of the box's width and 40.0% of its
  height). Its inner corner stands at (238.572, 245.16) um from the block's
  bottom-left corner.
- A 29.376 um strip along the left edge below the notch and a 27.81 um
  margin along the top edge right of it hold no cells. They carry the
  block's own wires and its supply mesh, and must not be used by the chip.
- Lanes 0 and 1 enter on the notch's lower edge, on M7, within 16 um west of
  its inner corner. Lanes 2 and 3 enter on its inner vertical edge, on M4,
  beside the top strip, between 355.05 and 380.97 um from the bottom edge. Each lane pin stands
  0.072 um inside the block's
  edge, because a pin that touches the notch cannot be reached by the
  router, so the receiver's wires must cross that strip to meet it.
- Seeds leave on the bottom edge, below the channel between the middle and
  right engine columns.
- AHB, the crossing number, the clocks and the resets enter on the left
  edge on M4, and scan on M6, between 127.44 and 139.32 um from the bottom
  edge. Their wires cross the empty strip to the spine.
- The block routes signals up to M7. Its supply mesh on M8 and M9 is fed at
  the chip's bumps, and the block's static drop limit of 2% is counted from
  there.
- The static drop is analysed on an assumed bump pattern: a 16 um bump of
  each supply every 43.2 um in both directions over the block, the VSS bumps
  offset by half a pitch from the VDD bumps, each fed on the M9 straps of
  its net that lie under the pad. The sign-off configuration lists the
  points. With it the top drops 0.79% on VDD and 0.91% on VSS against its
  1.3% share (run r31, read from the check's node voltages). The pattern is
  anchored to the block's bottom-left corner. A sparser pattern, or one shifted against the engines, must be
  analysed again before it is accepted.

Hand-off views
--------------

``make all`` builds every view of both levels from a clean checkout into
build/tsu_engine/handoff/ and build/spoleto_tsu/handoff/. The chip needs both
folders, because the top's netlist, SPEF and GDS hold the eight engines as
instances of ``tsu_engine``. The views below come from the release run
r26 on commit 7eec964, whose sign-off figures the README gives.

.. list-table::
   :header-rows: 1

   * - file (NAME is ``tsu_engine`` or ``spoleto_tsu``)
     - corner and mode
     - contents
   * - ``NAME.gds``
     - 
     - the final layout with the kit's cells as instances. The top's holds
       the engine's GDS, and the list RAM is drawn as the metal of its LEF
       pins, since the kit has no layout for it.
   * - ``NAME.lef``
     - 
     - abstract: size, signal and supply pins, and obstructions
   * - ``NAME.v``
     - 
     - final netlist without fill, scan and hold buffers included
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - SS, TT, FF
     - parasitics of that level alone. The PDK has one set of extraction
       rules, so the three files are the same.
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - SS, TT, FF, func with ``scan_en`` free
     - timing model of each corner
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - func, shift
     - the constraints of each mode as the sign-off applies them, written
       out resolved, with the port budgets referred to the clock arrival at
       the block's port registers
   * - ``cells/``
     - 
     - the approved cell list as generated at build time, with its
       generator ``approved_cells.py`` and the netlist check
       ``check_cells.py``

The power, drop and timing figures that involve the list RAM rest on its
typical-only Liberty view with a 10% derate, so they are estimates.

Pins of the top
~~~~~~~~~~~~~~~

The top's 352 signal pins, as built in run r26 (the same as in r25). Positions are along the
edge from the block's bottom-left corner, in um. ``scripts/pin_table.py``
writes this table from the final DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - layer
     - pins
     - span along the edge (um)
   * - notch, inner vertical edge
     - lanes 2 and 3
     - M4
     - 68
     - 315.372 to 321.804
   * - notch, lower edge
     - lanes 0 and 1
     - M7
     - 68
     - 188.176 to 200.400
   * - south
     - seeds
     - M5
     - 82
     - 393.612 to 401.388
   * - west
     - AHB-Lite
     - M4
     - 86
     - 113.340 to 121.500
   * - west
     - clocks and resets
     - M4
     - 4
     - 112.188 to 121.596
   * - west
     - crossing number
     - M4
     - 9
     - 112.284 to 113.052
   * - west
     - scan
     - M6
     - 35
     - 114.640 to 118.992

VDD and VSS are pins on the M9 straps over the whole block.

Power
~~~~~

The static drop limit of 2% is shared as 1.3% at the top and 0.7% in each
engine, since the drops add. The top's share is analysed on the bump pattern
of the Placement section above: a 16 um bump of each supply every 43.2 um
both ways, VSS offset by half a pitch, anchored to the block's bottom-left
corner. In run r26 the top drops 1.06% on VDD and 0.96% on VSS, worst at the
centre lines of engines 0 and 3, and each engine 0.46% in its own run, with
the engines' own current from their workload run. The two add to 1.52%
against 2%. The top's own cells drop at most 0.58% on VDD and 0.54% on VSS. These are estimates,
because the RAMs' power rests on their typical-only view. A different bump
pattern must be analysed again.

Clocks and resets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements of the section Clocks and resets hold unchanged: ``clk``
and ``fabric_clk`` have no phase relation, ``rst_n`` must stay low for at
least 32 ``clk`` cycles and ``fabric_rst_n`` for at least 8 ``fabric_clk``
cycles, with both clocks running. The SDC files time ``rst_n`` and
``fabric_rst_n`` by a maximum delay alone, since both are synchronized inside.

What must not change
~~~~~~~~~~~~~~~~~~~~

- The engine's pins, outline and orientation in each of its eight places.
  The top's routing, clock tree and timing are closed to them.
- The M8 and M9 grid of the top and its straps. The drop figures rest on
  them and on the bump pattern.
- The keep-outs: the empty west strip and north margin, the channels between
  the engines, and the notch, which belongs to the link receiver.
- The netlist of either level. An ECO needs a new sign-off run.

Approved cells
~~~~~~~~~~~~~~

The list is made from the installed ASAP7 Liberty and LEF files. To make it
and hold a netlist to it::

    python3 cells/approved_cells.py --lib-dir $PLATFORM/lib/NLDM --lef-dir $PLATFORM/lef lists
    python3 cells/check_cells.py --cells lists --allow fakeram7_64x28 --allow tsu_engine NETLIST.v

where ``$PLATFORM`` is the ASAP7 platform folder. The check fails on any
cell that the list leaves out and on an SLVT share over 28% of the standard
cells. In run r26 the list holds 435 cells (159 RVT, 159 LVT and 117 SLVT) of the kit's 835 with a Liberty view, and 34 physical cells from the LEF.

Hand-off QA
~~~~~~~~~~~

``make handoff-qa`` times each model against the layout it stands for, one
corner a session, and holds each abstract to the final DEF and GDS. The top's
model sits in a wrapper under the functional port budgets, counted from the
routed top's reference register at the same corner, and the engine's model is
read at each engine's pins in the routed top against the flat netlist. On run
r26's build it gives these worst slacks (ps, setup at SS and hold at FF,
difference = model less layout):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, model / routed
     - hold, model / routed
   * - lanes
     - 215.1 / 214.6
     - 24.0 / 21.5
   * - crossing number
     - 305.8 / 305.9
     - 27.3 / 25.7
   * - ``seed_ready``
     - 28.9 / 28.5
     - 51.9 / 52.5
   * - ``seed_valid``, ``seed_data``
     - 162.8 / 184.2
     - 14.4 / 26.5
   * - AHB inputs
     - 1542.9 / 1543.1
     - 9.8 / 9.8
   * - AHB outputs
     - 1118.2 / 1139.5
     - 72.8 / 84.9

The top's model is pessimistic on the outputs, where it keeps up to 21.5 ps
of clock pessimism that the routed top removes on the clock path shared with
the reference register. On the lane and crossing-number inputs it reads hold
up to 2.5 ps better than the routed top. It folds the clock insertion into
its arcs and gives no mean arrival, which the table above supplies. The
engine's model agrees with the flat netlist within 1.5 ps in every port
group of all eight engines.

The abstracts match the DEFs in size, pins, directions, layers and shapes,
and obstruct every routed layer. The engine's GDS lies exactly on its die.
The top's GDS reaches 27 nm below its die and 9 nm above it: the bottom
row's M1 and M2 rails straddle the south edge, the grid's via stacks and M5
to M7 straps over them reach 27 nm, and the M9 straps end 9 nm past both
edges. The chip must keep that margin at the south and north edges, or the
grid must be pulled in (open).

Writing the views
~~~~~~~~~~~~~~~~~

- Each Liberty view comes from a session of its own, with one corner's cell
  libraries and the engine's view of that corner. With several corners
  loaded, the fast view would take the slow clock-to-output and hide hold
  misses at the chip.
- The functional constraints are read with the clocks propagated and
  without the drivers on the input ports, because the model would otherwise
  fold the clock port's driver into every arc.
- ``scan_en`` is released from its case analysis at both levels, so that it
  gets setup and hold arcs against every clock of the level: ``clk`` in the
  engine, both clocks at the top. The top's arcs on ``scan_en`` against
  ``clk`` then reach through each engine's own tree to its scan flops and
  clock gates. In run r26 the top's SS view gives ``scan_en`` a setup arc
  of 1,308.1 ps and a hold arc of 349.3 ps against ``clk`` (rising, at the
  smallest slews), against 832.0 and 286.9 ps when the engine's views carry
  no ``scan_en`` arcs, as measured on a trial build of the same flow. The
  scan inputs and outputs have arcs in either case. In that trial,
  releasing it changed no other arc of the views of either level.
- The model leaves out exceptions given with ``-to``, which are the bounds
  between the two clocks. No port path crosses between the clocks: every
  data port has arcs to one clock only, and ``scan_en``, which reaches both,
  is static in each mode.
- The abstract writer obstructs the whole bounding box. The stage cuts each
  obstruction back to the two rectangles of the L, keeping the writer's
  0.027 um margin, so the notch stays free for the link receiver. On the
  layer of each lane pin it then opens the obstruction from the notch's edge
  to the pin's far end, one spacing wide on each side, so that the
  receiver's wire can cross the 0.072 um strip to the pin.
- ``rst_n`` and ``fabric_rst_n`` have setup arcs only, because the
  constraints cut hold on them.

Each level's stage reads every view back. It stops when a port has no arc,
when a clock of the level does not both launch and capture, or when
``scan_en`` lacks a setup or a hold arc against one of those clocks. Only the
inputs that nothing reads are exempt, which at the top are ``htrans[0]`` and
bits 29 and 30 of every ``laneN_data``. ``make test-handoff-check`` shows the
check refusing a view written with ``scan_en`` held.

Clock-to-output includes the block's own clock insertion delay, which the
views carry as clock tree path arcs on ``clk`` and ``fabric_clk``. The port
budgets count from the mean arrival at the block's port registers, so the
chip's clock tree must bring ``clk`` to the block's pin earlier, by this
insertion, than to the registers that the ports face outside. These figures
are read from the views of run r26 at 20 ps input slew and 5 fF load by
``scripts/view_figures.py``. The insertion is given as the tree's shortest
and longest path. The hand-off QA's reference register, at the merge root,
sees the clock 449.1 ps early and 519.4 ps late at SS.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, rising, min / max (ps)
     - ``clk`` to ``seed_valid``, max / min (ps)
     - ``fabric_clk`` to ``hreadyout`` (ps)
     - ``seed_ready`` setup / hold (ps)
   * - SS
     - 454.2 / 518.4
     - 707.5 / 679.4
     - 762.4
     - -27.7 / 320.3
   * - TT
     - 346.3 / 404.4
     - 512.6 / 493.4
     - 529.7
     - -50.6 / 249.5
   * - FF
     - 284.7 / 339.4
     - 402.1 / 388.0
     - 399.5
     - -60.1 / 217.5
