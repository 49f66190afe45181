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
- ``crossing_valid`` no later than the first word of the crossing on any
  lane, and no more than eight crossings ahead of it

The lanes may run late after large crossings, within a bound. Word ``i`` of
crossing ``k`` on a lane (both from 0 after the reset) has lateness
a - (t0 + 22k + i), where ``a`` is the cycle in which it is presented and t0
is the latest cycle for which no word has negative lateness. **The
lateness of every word must stay at or below 140 cycles.** The bound assumes
at most 64 words a lane in a crossing, and every further word takes one cycle
off it. Within the bound no lane word and no crossing number is lost. The
bound rests on the engines' search time, which the testbench asserts on
every crossing but which the Spoleto-TSU plan derives only as an estimate
(section Where the argument fails). A crossing whose search ran past it
would take the difference off the margin.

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
- Registers from 0x100 up are in the core domain. Their accesses take wait
  states, and they get ERROR while the core is in reset. Read ``STATUS``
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

- The block's outline is a 579.906 by 353.7 um box less the notch, 176,364
  um² in all. The link receiver occupies the notch, the top-left corner of
  the box, 203.202 by 141.48 um (35.0% of the box's width and 40.0% of its
  height). Its inner corner stands at (203.202, 212.22) um from the block's
  bottom-left corner.
- A 26.784 um strip along the left edge below the notch and a 22.14 um
  margin along the top edge right of it hold no cells. They carry the
  block's own wires and its supply mesh, and must not be used by the chip.
- Lanes 0 and 1 enter on the notch's lower edge, on M7, within 16 um west of
  its inner corner. Lanes 2 and 3 enter on its inner vertical edge, on M4,
  beside the top strip, between 305.64 and 331.56 um from the bottom edge. Each lane pin stands
  0.072 um inside the block's
  edge, because a pin that touches the notch cannot be reached by the
  router, so the receiver's wires must cross that strip to meet it.
- Seeds leave on the bottom edge, below the channel between the middle and
  right engine columns.
- AHB, the crossing number, the clocks and the resets enter on the left
  edge on M4, and scan on M6, between 110.97 and 122.85 um from the bottom
  edge. Their wires cross the empty strip to the spine.
- The block routes signals up to M7. Its supply mesh on M8 and M9 is fed at
  the chip's bumps, and the block's static drop limit of 2% is counted from
  there.
- The static drop is analysed on an assumed bump pattern: a 16 um bump of
  each supply every 43.2 um in both directions over the block, the VSS bumps
  offset by half a pitch from the VDD bumps, each fed on the M9 straps of
  its net that lie under the pad. The sign-off configuration lists the
  points. With it the top drops 1.07% on VDD and 0.96% on VSS against its
  1.3% share (run r24). The pattern is anchored to the block's bottom-left
  corner, and the worst points are the engines' centre lines farthest from
  a bump column of their net, 20.5 um for VDD in the left column and
  17.1 um for VSS in the middle column. A sparser pattern, or one shifted against the engines, must be
  analysed again before it is accepted.

Hand-off views
--------------

``make all`` writes the top's views to build/spoleto_tsu/handoff/ from the
final database (``make handoff-top`` alone), next to the engine's in
build/tsu_engine/handoff/. The chip needs both, because the top's netlist and
SPEF hold the eight engines as instances of ``tsu_engine``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``spoleto_tsu.lef``
     - abstract of the L-shaped block in its 579.906 by 353.7 um bounding
       box: the 352 signal pins, VDD and VSS on the M9 straps (with M8 and M1
       stubs on the west and east edges), and an obstruction on every layer
       from the wells to M9
   * - ``spoleto_tsu_SS.lib``, ``spoleto_tsu_TT.lib``, ``spoleto_tsu_FF.lib``
     - timing model of each corner
   * - ``spoleto_tsu_SS.spef``, ``spoleto_tsu_TT.spef``, ``spoleto_tsu_FF.spef``
     - parasitics of the top level. The PDK has one set of extraction rules,
       so the three files are the same.
   * - ``spoleto_tsu.v``
     - the final netlist without fill

We wrote them as follows:

- Each Liberty view comes from a session of its own, with one corner's cell
  libraries and the engine's view of that corner. With several corners
  loaded, the fast view would take the slow clock-to-output and hide hold
  misses at the chip.
- The functional constraints are read with the clocks propagated and
  without the drivers on the input ports, because the model would otherwise
  fold the clock port's driver into every arc.
- ``scan_en`` is released from its case analysis, so that it gets setup and
  hold arcs against both clocks. The scan inputs and outputs have arcs in
  either case. Releasing it changed no other arc of the SS view.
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

The stage reads each view back and stops when a port or either clock has no
arc. Only the inputs that nothing reads are exempt: ``htrans[0]`` and bits 29
and 30 of every ``laneN_data``.

Clock-to-output includes the block's own clock insertion delay, which the
views carry as clock tree path arcs on ``clk`` and ``fabric_clk``. The port
budgets count from the mean arrival at the registers, so the chip's clock
tree must bring ``clk`` to the block's pin earlier, by this insertion, than
to the registers that the ports face outside. These figures are read from
the views of the run r09 database, at 20 ps input slew and 5 fF load:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, rising (ps)
     - ``clk`` to ``seed_valid``, max / min (ps)
     - ``fabric_clk`` to ``hreadyout`` (ps)
     - ``seed_ready`` setup / hold (ps)
   * - SS
     - 484.9
     - 645.7 / 606.6
     - 697.8
     - -76.9 / 331.3
   * - TT
     - 373.2
     - 472.3 / 448.5
     - 477.7
     - -84.3 / 259.9
   * - FF
     - 310.1
     - 373.8 / 358.0
     - 353.4
     - -85.1 / 224.7
