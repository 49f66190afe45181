Spoleto-TSU plan
================

Spoleto-TSU filters the pixel hits of one detector quadrant and seeds tracks
from them. Four hit lanes, one per layer, feed a lane distributor that hands
whole crossings in turn to eight identical seeding engines. Each engine
clusters its hits, keeps them in sorted lists in SRAM and runs three chained
search stages that build doublets, triplets and finally four-layer seeds. A
merge tree returns the seeds in crossing order on one valid/ready stream.
Window tables and radius ratios are loaded over AHB-Lite on the fabric clock.
Everything seen at the ports and registers is fixed in the Spoleto-TSU
interface.

We build it on ASAP7 with the approved cell list at 881.7 MHz, as two
levels. The engine (``tsu_engine``) is a hardened partition placed eight
times. The top (``spoleto_tsu``) holds the distributor, the merge tree, the
AHB slave, the clock-domain bridge and the reset logic. The approved list
has no logic cell below unit drive (no ``xp`` size, hold buffers included),
no AOI or OAI gate of more than four inputs, and no SLVT flop or clock gate.
It is made from the kit Liberty files at build time, and every netlist at
both levels is checked against it, clock tree and hold fixes included.

Units
-----

Crossings go to the engines in turn, so each engine sees one crossing every
176 cycles. It loads one list buffer while it searches the other.

.. list-table:: Engine units
   :header-rows: 1

   * - unit
     - module
     - function
   * - lane input and clusterers
     - ``tsu_clusterer`` (4)
     - boundary registers, ``tot`` filter, one open cluster per layer, the
       64-record limit, record writes into the buffer being loaded
   * - list RAMs
     - ``tsu_list_ram`` (8)
     - one ``fakeram7_64x28`` per layer and buffer, with the address mux in
       one AND-OR level under a registered select
   * - buffer control
     - ``tsu_buffer_control``
     - closes a buffer when its four lanes and its number are in, drives
       ``load_ready``, starts searches in buffer order, passes dropped
       crossings through as one word
   * - search
     - ``tsu_search``, ``tsu_search_stage`` (3), ``tsu_candidate_queue`` (2)
     - layer-1 candidate fetch, the three stages with their histories and
       scoring, the queues between stages
   * - seed output
     - ``tsu_seed_output``
     - seed queue of ``QUEUE_DEPTH`` entries, seed word formatting, empty and
       dropped words, seed port
   * - configuration and status
     - ``tsu_engine_config``
     - clock-gated configuration banks, status counters, register read port

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - reset synchronizers (``tsu_reset_sync``)
     - three flops per domain, then one pipeline flop per engine on the core
       reset
   * - input pipeline
     - four register stages on the lanes and the crossing number, not reset
   * - distributor, two halves
     - lanes 0 and 1 with the crossing-number queue, and lanes 2 and 3, each
       with its own crossing counters and copy of the sixteen ``load_ready``
       bits, and per lane a 32-word FIFO, dispatch, drop markers and
       counters
   * - broadcast repeaters
     - register stages on ``hit_data``, the strobes and the configuration bus
   * - merge tree (``tsu_merge_node``, 7)
     - pairs (0,4), (2,6), (1,5) and (3,7), then two nodes, then the root,
       so that every node alternates whole crossings
   * - AHB slave (``tsu_ahb_slave``)
     - ``ID``, ``STATUS``, ``SCRATCH``, error responses, wait states
   * - clock-domain bridge
     - one four-phase request and acknowledge pair with two-flop
       synchronizers (``tsu_sync``) each way, and held data
   * - configuration master
     - register decode on ``clk``, broadcast writes, selected reads,
       distributor counters

The distributor must clear bit 30 of every lane word it takes from the pins.
Bits 30 and 29 are reserved and ignored on input, but an ``empty`` word with
bit 30 set would otherwise reach the engine looking like a drop marker.

Search stages
-------------

The three stages are one design. Each cycle a stage compares the record at
its pointer with the window of its head candidate. A record below the window
is passed. A record inside it is scored, pushed into the history and passed,
unless the head has already counted ``WINDOW_CAP`` records, in which case the
head retires as truncated. A record above the window, or the end of the
list, retires the head. When a candidate reaches the head, the history
records inside its window are scored in parallel, so a head change costs no
cycle. The window bounds of the next candidate are computed into registers
before it reaches the head, and stages 2 and 3 compute the extrapolated phi
and z once per candidate in the same way.

A stage without a head candidate passes every record below the oldest key
still on its way to it, less its own half-width. The oldest key is the
upstream stage's head, its scoring pipeline or the queue between them. No
later candidate can reach such a record, because keys arrive in
non-decreasing order. For the same reason a skip bound that is one cycle old
is safe, and we register it.

``WINDOW_CAP`` is 8 and the history holds 8 records. ``QUEUE_DEPTH`` is
planned at 8 and will be set between 6 and 16 at the first synthesis.

Search time
~~~~~~~~~~~

N1 to N4 are the record counts of the four layers. We call a cycle in which
a stage passes a record or retires its head a step. Stage 1 has all its
candidates from the start, so it takes a step every cycle unless its output
queue is full. It passes each layer-2 record at most once
and retires each layer-1 record once, so it needs at most N1 + N2 steps.

For stages 2 and 3 the plan relies on the cap and the skip rule. A head takes
at most ``WINDOW_CAP`` records before it retires, and an idle stage skips
ahead of the candidates still to come. The argument is that these keep
stage 2 in the same sweep of ``phi2`` as stage 1, so that stage 2 ends at most
one capped window after stage 1, and stage 3 at most one after stage 2. With
the pipeline latencies below, the search ends within

   N1 + N2 + 2 ``WINDOW_CAP`` + 24 <= 2N + 40 cycles

at ``QUEUE_DEPTH`` = 8, where N is the larger of N1 and N2. At N = 64 that is
168 of the 176 cycles of the rotation.

.. list-table:: Latencies in the bound (``QUEUE_DEPTH`` = 8)
   :header-rows: 1

   * - part
     - cycles
   * - last lane word at the engine port to search start (boundary register,
       close of the open cluster, last record write, buffer closed)
     - 6
   * - first list reads and the first head's bounds
     - 3
   * - stage 1 retirement to a doublet in the stage-2 queue
     - 4
   * - stage 2 retirement to a triplet in the stage-3 queue
     - 4
   * - stage 3 retirement to a result in the seed queue
     - 4
   * - last result accepted to the end of the search
     - 3
   * - total
     - 24

The search unit alone is held to 2N + 34 cycles from its start. A queue
shallower than ``WINDOW_CAP`` can hold the upstream stage while the stage
after it works a capped window. Each missing entry costs up to two cycles
(one pass and one retirement) on each of the two inner queues, so depth 6
gives 2N + 48.

The bound is counted from the later of the crossing's last lane word at the
engine and the end of the engine's previous search, and it leaves out cycles
in which stage 3 waits on a full seed queue. An engine searches one crossing
at a time and its output is in crossing order, so neither wait belongs to
the crossing itself.

Where the argument fails
~~~~~~~~~~~~~~~~~~~~~~~~

The step from "stage 2 stays in the same sweep" to "stage 2 ends one cap
after stage 1" does not hold. The skip rule lets an idle stage pass only the
records that no candidate can reach. When stage 1 spends its first steps on
layer-2 records that give no doublet, stage 2 has nothing it may skip, and
all of its own work comes afterwards. Take this crossing, with half-widths
20, 30 and 30 and z values that make every pair compatible:

- layer 1: ``phi2`` = 1000 + 10i, i = 0 to 63
- layer 2: 48 records below 980, then 16 records at 1016 + 40j
- layers 3 and 4: ``phi2`` = 1004 + 10i

Stage 1 takes the candidate with key 1000 (window 980 to 1020). It passes the
48 low records in steps 1 to 48, scores and passes 1016 in step 49 and
retires at 1056 in step 50. The first doublet leaves at step 50. From then on
stage 1 passes one layer-2 record for every four candidates and ends at step
128, unless its queue holds it.

Stage 2 has nothing to skip before step 50. The oldest key on its way is 1000
and every layer-3 record lies above 1000 - 30. From the first doublet on,
each doublet (key 1000 + 10i, window of 30) needs one new layer-3 record and
one retirement, and the first needs three records. Stage 2 therefore takes
64 passes and 64 retirements, 128 steps that cannot begin before step 50,
and ends near step 178. Stage 3 sees the same pattern on layer 4 at the same
rate and ends a few steps after stage 2.

In that form the stages needed about 180 steps where the argument allows 144
(128 + 16), and the search ended about 200 cycles after the crossing's last
word, against a bound of 168 and beyond the 176-cycle rotation. This was
DR-11 of the Spoleto-TSU design review.

The design now closes it in stages 2 and 3. When the head retires on a
record above its window, the next candidate compares the same record with
its own window in the same cycle and passes or scores it there, so a
retirement no longer costs a step of its own. Stage 2 then takes one step a
doublet in this crossing, 64 steps from step 50, and ends near step 114,
with stage 3 a few steps behind. The unit's own bench measures 146 cycles
against its 2N + 34 = 162, and the testbench's ``review`` run passes this
crossing under the engine's bound assertion. Stage 1 keeps the two-step
form, because its best pick still reads the history a cycle after the lane
checks, and its N1 + N2 steps are the base of the bound in any case.

What still holds from this:

- Results are not affected, because the window procedure does not depend on
  timing.
- The bound is asserted on every crossing of every testbench run, with N the
  largest record count of the four layers. The argument above is an
  estimate, not a proof: the smallest margin seen over random traffic in the
  unit's bench is 6 cycles.
- The only bound we can prove today is the serial one. In every cycle some
  stage takes a step or a latency is running, so a search ends within
  (N1 + N2) + (N1 + N3) + (N1 + N4) + 24 cycles, 408 at 64 records a layer.

Lane lateness and overflow
--------------------------

The lanes run full at the average of 22 hits a layer, so a burst of large
crossings leaves them late, and the crossings that follow arrive back to
back. Each lane has a 32-word FIFO in the distributor, where a word waits
until its list buffer is free.

We measure lateness against an ideal link that starts crossing ``k`` at cycle
t0 + 22k and sends its words back to back. Word ``i`` of crossing ``k`` on a
lane (from 0) that arrives at the pins in cycle ``a`` has lateness
a - (t0 + 22k + i). The origin t0 is the latest cycle for which no word has
negative lateness, and Λ is the largest lateness of any word.

Crossing ``k`` uses the buffer that crossing ``k - 16`` used, which frees when
that crossing's search ends. With S\ :sub:`j` the end of the search of
crossing ``j`` and L\ :sub:`j` its last word at the engine port:

- L\ :sub:`j` <= t0 + 22j + 63 + Λ + 7, for at most 64 words a lane. The 7
  cycles are the four input stages, the FIFO and two broadcast stages.
- S\ :sub:`j` <= max(L\ :sub:`j`, S\ :sub:`j-8`) + 168, from the search
  bound. By induction over ``j`` this gives S\ :sub:`j` <= t0 + 22j + Λ + 238,
  because the same bound for the engine's previous search lies 176 cycles
  earlier and 168 is less than 176.
- The distributor sees the buffer free two cycles after that, through the
  channel register and its own copy of ``load_ready``, at
  t0 + 22(k - 16) + Λ + 240 = t0 + 22k + Λ - 112.
- The first word of crossing ``k`` enters its FIFO no earlier than
  t0 + 22k + 4, so it waits at most W = Λ - 116 cycles.

Every later word of the lane waits at most W cycles in the same way, and
words enter at most one a cycle and leave one a cycle once free. A word
therefore leaves within W + 1 cycles of entering, and the FIFO never holds
more than W + 1 words. With 32 words no word is lost while W <= 31, that is
while Λ <= 147 cycles. Each further FIFO word buys one cycle and each cycle
of search time costs one. The Spoleto-TSU integration notes require 140
cycles of the link receiver, which keeps 7 cycles for broadcast stages that
the top's layout may still add.

The crossing-number queue holds 40 numbers. Numbers leave under the same rule
as the words, so within the lateness bound a full FIFO of 32 one-word
crossings is the most that can wait. The other 8 entries let
``crossing_valid`` run up to eight crossings ahead of the lane words.

Beyond the bound, whole crossings are dropped as the Spoleto-TSU interface
describes in its section Throughput and overflow. Framing and numbering are
kept, every dropped crossing returns one flagged word, and the drops are
counted per lane and per engine.

Seed output
~~~~~~~~~~~

The output carries one word a cycle and each merge node passes one word a
cycle, so the stream keeps pace while the words of a crossing average under
22 and no crossing holds the stream for long. Crossings leave in order, and
the seeds of a large crossing come at the pace of its search, about one every
two cycles. When every eighth crossing has 64 tracks and the others 15, the
average is 21 words, but the large crossing holds the output for about 120
cycles (eight words already queued, then 56 at two cycles each), and the 105
words of the seven small ones can only follow it. A
period of eight crossings then needs about 225 output cycles against 176,
even if every small crossing's words were ready. The lanes fall further
behind each period until crossings are dropped. This is open item DR-12. The
search bound leaves this wait out by definition, so the bound is not what
catches it. The sustained workload run with this pattern will show it.

Resets
------

Each reset is synchronized by three flops in its own domain and then acts
synchronously. The synchronized reset starts 3 or 4 cycles after the pin
falls and ends 3 or 4 cycles after it rises, so each part of the design is
held in reset for the pin's pulse, less one cycle. The core reset reaches
each engine through one flop in the channel and two in the engine, so the
engines enter and leave reset three cycles after the top's logic.

Core reset
~~~~~~~~~~

Any pulse of a few cycles settles the pipelines.

- The input pipeline is not reset. The link receiver holds its valids low
  while ``rst_n`` is low, so the pipeline carries nothing four cycles after
  the pin falls. The distributor leaves reset at least three cycles after the
  pin rises, so any pulse of two cycles or more flushes it.
- A lane word presented in the first cycle with ``rst_n`` high passes the
  port register at the first edge and the fourth stage at the fourth, and
  the distributor registers it at the fifth. The distributor is out of reset
  after the fourth edge at the latest, so the word is accepted even when the
  synchronizer's first sample goes metastable. Three stages would lose it.
- The engines leave reset three cycles after the distributor, at the
  seventh edge after the pin rises at the latest. The first word then passes
  the FIFO, the dispatch register and two broadcast stages, and reaches an
  engine's boundary register at the ninth edge at the earliest, two cycles
  after the engine's reset has ended. The engines should also hold
  ``load_ready`` low while in reset, so that this does not rest on a count
  of pipeline stages.

The bridge sets the length. A register access in flight must end with
ERROR and the request must be low before the core side leaves reset, so that
it never takes a stale request.

.. list-table:: Core reset, worst case from the pin falling
   :header-rows: 1

   * - step
     - time
   * - ``rst_n`` through the three-flop synchronizer
     - 4 ``clk`` (4.5 ns)
   * - reset level sampled on ``fabric_clk`` and through two flops
     - 3 ``fabric_clk`` (12 ns)
   * - fabric side ends the access with ERROR and drops the request
     - 1 ``fabric_clk`` (4 ns)
   * - request low sampled on ``clk`` and through two flops
     - 3 ``clk`` (3.4 ns)
   * - total
     - 23.9 ns, 21.1 ``clk``

The core stays in reset for three cycles after the pin rises, so the pin
must be low for at least 19 cycles. The Spoleto-TSU interface asks for 32.
The 13 extra cycles, nearly four fabric cycles, cover a metastable first
sample on each synchronizer in the chain and leave about two fabric cycles
spare. The core side also waits for the request to be low after its reset
before it takes a new one, so a short pulse delays the first access rather
than corrupting it.

Fabric reset
~~~~~~~~~~~~

A fabric reset drops the request at once. An access that the core side has
already taken completes there and its answer is discarded. The fabric side
must stay in reset until that access has finished and its acknowledge has
passed the fabric synchronizer. Otherwise a new request could meet the old
acknowledge and take the old answer. Waiting for the acknowledge to be low is
not enough on its own, because an access under way may not have raised it
yet.

.. list-table:: Fabric reset, worst case from the synchronized reset
   :header-rows: 1

   * - step
     - time
   * - a core access taken just before the reset runs to its end (budget)
     - 10 ``clk``
   * - acknowledge raised and dropped on seeing the request low
     - 2 ``clk``
   * - acknowledge pulse cleared from the fabric's two-flop synchronizer
     - 3 ``fabric_clk``
   * - total
     - 25.6 ns, 6.4 ``fabric_clk``

With one cycle lost to the pin's synchronizer, the pin must be low for 7.4
fabric cycles, and the Spoleto-TSU interface asks for 8. The margin holds only
while a core access takes at most 10 ``clk`` cycles from the synchronized
request to the acknowledge: decode, two register stages to the engines, the
engine's three-cycle read, two stages back and the capture. The testbench
should assert that budget.

Timing
------

Merge recurrence
~~~~~~~~~~~~~~~~

The recurrence of each search stage sets the engine clock. The registered
SRAM read goes through the window compare and the pointer mux to the SRAM
address, in one cycle. It starts and ends at the clock pin of the same macro,
so clock skew does not enter it.

.. list-table:: Recurrence budget at the slow corner
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1134
   * - setup uncertainty
     - -34
   * - SRAM address setup
     - -50
   * - SRAM clock-to-output, 218 typical, +10% for a typical-only view,
       +5% OCV
     - -252
   * - left for logic and wire with their 5% derate
     - 798
   * - logic and wire at library delay (798 / 1.05)
     - 760

The macro has a typical view only. A real SRAM would slow from typical to the
slow corner much as logic does. The kit's inverters slow by 1.4 to 1.6
times. At 1.4 the clock-to-output is 305 ps, 320 ps with OCV, which leaves
730 ps, or 695 ps of logic and wire at library delay. We design to 690 ps.

Only the decision path is kept on the recurrence: ``phi2`` compared with the
registered ``lo`` and ``hi``, the registered cap flag, a mux between the held
and the incremented pointer (both formed ahead) and the AND-OR address mux.
These are kept off it:

- the z0 product, the extrapolation products and every z check, which are
  pipelined behind the pointer
- history scoring and the best-record select
- the window bounds and skip bound, computed into registers a cycle ahead
- queue and head control, which only loads registers that the compare reads

Size
----

The figures below are estimates until the first synthesis, whose column is
filled from that run. We count 0.3645 um² for each flop (``SDFHx1`` in the
kit LEF, since every flop becomes a scan flop) and 0.088 um² for every
other instance, about one ``NAND2x1``.

.. list-table:: Engine budget
   :header-rows: 1

   * - unit
     - flops
     - instances
     - cell area (um²)
     - first synthesis
   * - lane input and clusterers
     - 500
     - 1,800
     - 300
     - from the first synthesis
   * - list RAM wrappers
     - 100
     - 600
     - 80
     - from the first synthesis
   * - three search stages, eight-entry histories
     - 1,700
     - 10,500
     - 1,390
     - from the first synthesis
   * - queues at depth 8
     - 1,900
     - 4,200
     - 900
     - from the first synthesis
   * - configuration, control, status
     - 1,600
     - 4,400
     - 830
     - from the first synthesis
   * - clock tree, hold and repair buffers
     - 
     - 5,000
     - 440
     - from the first synthesis
   * - total, with eight macros
     - 5,800
     - 26,500
     - 3,930
     - from the first synthesis

.. list-table:: Top budget
   :header-rows: 1

   * - unit
     - flops
     - instances
     - cell area (um²)
     - first synthesis
   * - lane FIFOs and crossing queue, two halves
     - 4,550
     - 9,400
     - 2,090
     - from the first synthesis
   * - broadcast repeaters
     - 700
     - 1,200
     - 300
     - from the first synthesis
   * - merge tree, seven nodes with skid buffers
     - 1,200
     - 2,600
     - 560
     - from the first synthesis
   * - AHB slave, bridge, configuration master, resets
     - 450
     - 1,300
     - 240
     - from the first synthesis
   * - clock tree and repair buffers
     - 
     - 2,000
     - 180
     - from the first synthesis
   * - total
     - 6,900
     - 16,500
     - 3,360
     - from the first synthesis

The lane FIFOs are most of the top. Four lanes of 32 words of 33 bits (data
and ``last``) are 4,224 flops, and the 40-entry number queue adds 360. The
whole design comes to about 8 x 26,500 + 16,500 = 228,500 instances and 64
macros. ``QUEUE_DEPTH`` is the main size lever of the engine. It will be set
at the first synthesis to bring the engine nearest 26,000 instances.

Floorplan
---------

Engine
~~~~~~

The 3,930 um² of engine cells at 52% utilization need 7,570 um² of
placement area. Its eight macros (14.63 by 6.0 um) stand in two stacks of
four, and with a 3 um halo on the pin side and 1 um around and between them
each stack blocks about 17.6 by 29 um, 1,020 um² for the two. The wider halo
keeps other logic back from the pins, so that the hold buffers can be placed
right at them. Each SRAM input needs about 50 ps of hold at every corner,
about five buffers. The total of
8,590 um² at 2:1 is 131 by 65.5 um. We planned 130 by 65 um (8,450 um², 53%
utilization) and resized after the first synthesis. The layout sizes the
core from the netlist's cell area, flops counted at their scan twins, at 52%
and 2:1. At run r05 that gives 138.7 by 69.4 um (140.9 by 71.6 um die), and
the RAMs of a stack stand 4.8 um apart (a 10.8 um pitch, 38.4 um a stack),
so that no RAM pin wire runs into the spacing of the RAM below and each RAM
has a strap pair across it.

- The stacks stand at the west and east edges, flush with the core edge,
  with their pins (all on the macro's left edge, on M4) facing the logic
  between them. The west stack is mirrored for that.
- The layer-1 and layer-2 lists are in the west stack beside stage 1, and the
  layer-3 and layer-4 lists in the east stack beside stages 2 and 3, so that
  each recurrence stays short.
- Every signal pin is on the north edge, which faces the top's channel, and
  the clusterers sit along it.
- Signals route on M2 to M6.

Top
~~~

The link receiver takes the top-left corner of the bounding box, so the
top is an L. The engines stand on a three-by-three grid less that corner.
With 130 by 65 um engines and 12 um channels:

- The width is 3 x 130 + 2 x 12 = 414 um.
- The height is 237 um. The lower band has two rows with the spine between
  them (2 x 65 + 12), the upper row stands 4 um above the middle row
  (4 + 65), and a 26 um strip runs along the top edge.
- The notch is the left column with its channel (130 + 12 = 142 um, 34% of
  the width) by the upper row, its gap and the strip (65 + 4 + 26 = 95 um,
  40% of the height).

.. list-table:: Top regions (origin at the bottom-left corner, um)
   :header-rows: 1

   * - region
     - x
     - y
     - holds
   * - lower row, R0, pins north
     - 0 to 414, three engines
     - 0 to 65
     - engines
   * - spine
     - 0 to 414
     - 65 to 77
     - broadcast repeaters, pair merge nodes of three columns, the lanes 0
       and 1 half next to the left channel
   * - middle row, mirrored, pins south
     - 0 to 414, three engines
     - 77 to 142
     - engines
   * - upper row, R0, pins north
     - 142 to 414, two engines
     - 146 to 211
     - engines
   * - top strip
     - 142 to 414
     - 211 to 237
     - the lanes 2 and 3 half, the upper pair's merge node
   * - left vertical channel
     - 130 to 142
     - 0 to 142
     - the lanes 0 and 1 half and the crossing-number queue at its mouth
   * - trunk
     - 272 to 284
     - 0 to 211
     - the upper merge nodes, the root at its bottom
   * - notch (link receiver)
     - 0 to 142
     - 142 to 237
     - blocked on every layer

The table gives the plan as first drawn. At run r06 the six engines that
faced the spine overflowed it in global routing, so the lower row is now
mirrored to face a 21.6 um strip along the south edge, which is no channel
between engines. Only the middle row faces the spine. With the engines of
run r05 (140.9 by 71.6 um) the die is 445.9 by 278.1 um, the channels stay
at 11.88 um (spine) and 11.61 um (vertical), and the notch is 152.5 by 101.5
um.

- Lanes 0 and 1 enter on the notch's lower edge at the mouth of the left
  channel. Lanes 2 and 3 enter on the notch's inner vertical edge at the top
  strip. Each half of the distributor sits where its lanes enter.
- Engines pair by crossing. The pairs (0,4), (2,6), (1,5) and (3,7) sit in
  the left, middle and right columns (lower and middle rows) and in the upper
  row.
- Seeds leave the bottom edge at the mouth of the trunk, below the root.
- AHB, the crossing number and the clocks enter on the left edge at the
  mouth of the spine.
- The middle and upper rows stand back to back and have no pins on the
  facing edges. The 4 um gap keeps their halos apart.
- The top routes up to M7 and crosses engines only vertically on M7. Every
  wire longer than about 250 um gets a register stage, so the far engines
  add latency rather than setting the period.

The top strip holds about 1,100 um² of cells (the lanes 2 and 3 half, the
upper pair's node and its repeaters) in 7,070 um², about 16%. The spine is
the routing risk. Horizontal wires of the top can run only in the spine, the
strip and the gap, because engines are crossed only vertically. Across the
spine's busiest cut, between the left and middle columns, we count about 360
signals: 128 bits of ``hit_data``, 32 strobes, 16 ``load_ready`` bits, 20
crossing-number signals, 82 of the configuration bus and its read return, and
82 from the left pair's merge node. A 12 um channel has 333 tracks on M2,
250 on M4 and 187 on M6. If half of them are free for signals, that is about
385, so the cut is about 94% full. Global routing of the top will show
whether it holds. Routing lanes 2 and 3 down to the left column on M7 over
the middle column, and the configuration bus along the top strip, are the
ways to relieve it.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.134 ns (881.7 MHz, 22 cycles per crossing)
     - engines, input pipeline, distributor, merge tree, configuration
       master, core half of the bridge
   * - ``fabric_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - AHB slave, fabric half of the bridge

Mode ``func`` runs both clocks at these periods with ``scan_en`` at 0. Mode
``shift`` runs both at 10 ns (100 MHz) with ``scan_en`` at 1.

Only these paths cross between the clocks:

- The bridge request, from ``fabric_clk`` to ``clk``, and its acknowledge back,
  each through a two-flop synchronizer. The fabric side holds the address,
  the write flag and the write data, and the core side holds the read data,
  until the handshake has completed. The held registers are not cleared by
  their own domain's reset, so a reset on one side never changes data that
  the other side is sampling. The held data must settle within one period of
  the receiving clock, which is shorter than the synchronizer's latency, and
  the constraints bound those paths to that.
- The core reset state, from ``clk`` to ``fabric_clk`` through a two-flop
  synchronizer, for ``STATUS`` and the ERROR responses.
- ``rst_n`` and ``fabric_rst_n``, each into its own three-flop synchronizer.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop becomes a scan flop (``SDFH``, which has only an inverted output,
so the chains invert). Flops are swapped after the floorplan and stitched by
location after global placement. The RTL has no scan logic beyond the ports.

- The engine has two chains of about 2,900 flops each.
- The top has 17 chains. Chains 0 to 15 are on ``clk``, and chain ``2e + c``
  is chain ``c`` of engine ``e`` followed by a sixteenth share of the top's
  own core flops, about 420, so each is about 3,300 flops long. Chain 16 is
  on ``fabric_clk`` and holds the fabric flops, about 150.
- No chain ends on the first stage of a synchronizer.
- At 100 MHz the longest chain shifts in about 33 us.

All resets inside are synchronous, so a reset synchronizer on a chain only
changes a D input that the scan mux ignores during shift.

``scan_en`` is not registered at the engine boundary. It drives a buffered
tree to every scan enable and every clock gate's test enable, and it is held
at 0 by case analysis in ``func``. The engine and top trees are balanced to
the engine's insertion delay, so a chain passing from an engine to the top's
flops needs no lockup latch. Its hold is timed in ``shift``.

The clock gates are ICG cells (not SLVT) behind ``tsu_clock_gate``, with
``scan_en`` on the test enable. They gate the engine's configuration banks,
whose enable is a write to the bank or the reset.

Power grid
----------

- The engine has M1 rails, with M5 straps at a 2.7 um pitch and M6 straps at
  5.4 um over the whole block, and a denser macro grid over each RAM. The
  M6 straps (0.288 um, a VDD and a VSS strap every 5.4 um) are the supply
  pins of the engine. Run r07 measured 0.43% drop on VDD and 0.45% on VSS
  against 0.7%.
- The top's M8 and M9 carry power alone: 1.7 um straps of each net every
  5.4 um, fed at the chip's bumps on M9.
- Over each engine, M7 holds a VDD and VSS pair of 0.544 um straps, 0.096 um
  apart, every 5.4 um, the engine's own strap pitch, and one pair straddles
  the engine's centre line. Each strap joins every M6 pin strap of its net
  below and every M8 strap of its net above.
- In the channels and strips, M7 holds two pairs of 0.288 um straps in every
  10.8 um. One pair lies just inside the left edge of both vertical channels
  and one just inside their right edge, so every row of a channel is fed
  from both ends. The M1 rails rise to these straps through stacks with a
  single V1 cut, as in the engine.

The static drop limit of 2% is shared as 0.7% in the engine and 1.3% at the
top, because the drops of the two levels add. The engine gets the smaller
share because its straps compete with its signals on M5 and M6, while M8 and
M9 at the top carry power alone. Each RAM counts at its Liberty power, about
2.5 mW at full clock activity, which covers the target of 1.2 mW per SRAM.
An engine then draws 28.7 mW (41 mA at 0.7 V), of which the eight RAMs take
20.0 mW (run r07).

We size the top's M7 from how the drop analysis draws an engine. It takes
the engine's current at the middle of each of its 13 M6 pin straps per net,
3.2 mA each, and a 0.288 um M6 strap has 1.3 ohm per um. The centre pair
leaves 0.32 um between that point and the nearest strap of each net, about
1.1 mV on each net. With pairs every 10.8 um, as in run r06, the nearest
VDD strap was 3.5 um away and its share dropped 12.3 mV there.

The rails of a vertical channel are 9.5 um long between the engines' halos,
and 0.018 um of M1 has 70 ohm per um. A clock buffer of 21 uA at the far end
of a rail fed from one edge drops 11.6 mV (run r06). Fed from both edges,
no cell lies more than 2.1 um beyond the last strap, which gives 3.1 mV for
the same buffer. Rail stacks within 0.2 um of a block pin are removed,
because the router cannot reach the pin past their landings.

Open items
----------

The Spoleto-TSU design review lists every finding with its test. These are
open at this revision:

- In-order output with eight-entry seed queues does not keep pace with one
  64-track crossing in eight (DR-12).
- A truncated window that gives no seed loses its match without a flag
  (DR-13).
- One open cluster per layer splits the clusters of particles that share phi
  columns (DR-14).
- The spine overflowed on the horizontal layers in the top's first routing
  run (run r06 records the cause and the floorplan change).
- The engine is about 4% and the top more than twice the planned instance
  count (run r01). The merge tree's skid buffers and the lane FIFOs are the
  largest shares at the top.
- Sizes, times and margins in this note are derived by hand unless a run is
  named beside them.
