Spoleto-TSU interface
=====================

Spoleto-TSU takes the pixel hits of one detector quadrant on four hit lanes,
forms clusters per layer, and returns four-layer track seeds on one
valid/ready stream. This note gives everything that can be seen at the ports
and registers of the top level (``spoleto_tsu``) and of the seeding engine
(``tsu_engine``). The reference model in ``model/`` implements the seed rules
below, and the testbench checks the design against it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 881.7 MHz (1.134 ns), 22 cycles per crossing at 40.08 MHz
   * - ``fabric_clk``
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asynchronous assertion and release
   * - ``fabric_rst_n``
     - fabric reset, active low, asynchronous assertion and release
   * - ``scan_en``
     - scan shift enable, 0 in functional operation

``clk`` and ``fabric_clk`` run at these frequencies, with any phase between
them. Other frequencies are not supported.

Each reset is synchronized in its own domain by three flops and then acts
synchronously. The least pulse is 32 ``clk`` cycles for ``rst_n`` and 8
``fabric_clk`` cycles for ``fabric_rst_n``. Both clocks must run during a
reset.

Core reset alone
   The distributor, the engines and the merge tree are cleared. Crossings in
   flight are lost without a closing word. Configuration registers return to
   their reset values (all zero). The fabric side sees the core reset within
   20 ns of ``rst_n`` falling, and its end within 20 ns of ``rst_n`` rising
   (three ``clk`` flops, two ``fabric_clk`` flops and a register). In between,
   ``STATUS`` bit 0 is set and every access to a core register gets an ERROR
   response. Once the bit clears, core registers answer normally again. A
   core access that completes before the fabric side sees the reset
   completes normally.

Fabric reset alone
   The AHB slave and the fabric half of the bridge are cleared. The engines,
   their configuration and all traffic keep running. A core register access
   that was in progress on the core side completes there, and its answer is
   discarded. A core write that the reset interrupts either completes with
   the data of its data phase or changes nothing. Data driven after
   ``fabric_rst_n`` falls never reaches a register.

While a reset pin is low, the block takes no transfer. Lane words and
``crossing_valid`` are ignored, except in the last ``clk`` cycle before
``rst_n`` rises, where they can be taken (the link receiver keeps them low).
``seed_valid`` is low, and ``hreadyout`` is high with an OKAY response. Each
of these takes effect once the reset has passed its synchronizer. For
``seed_valid`` that is from the 8th rising ``clk`` edge after ``rst_n``
falls, and for ``hreadyout`` from the 5th rising ``fabric_clk`` edge after
``fabric_rst_n`` falls, which also ends a transfer under way without a
response.

Restart after a core reset
   The link receiver shares ``rst_n``. It keeps every ``laneN_valid`` and
   ``crossing_valid`` low while ``rst_n`` is low and restarts every lane at a
   crossing boundary. Lane words and ``crossing_valid`` pass through a
   four-stage input pipeline that is not reset, so a transfer presented in
   the first ``clk`` cycle with ``rst_n`` high reaches the distributor after
   its synchronized reset has ended and is accepted. The first
   ``crossing_valid`` after the reset announces crossing index 0. Lane words
   that arrive before it are discarded and counted per lane.

Restart after a fabric reset
   The address phase register of the AHB slave is not reset. An address
   phase presented in the first ``fabric_clk`` cycle with ``fabric_rst_n``
   high is captured, and its data phase is held with ``hreadyout`` low until
   the synchronized fabric reset has ended. It then completes normally. The
   AHB master keeps ``htrans`` at IDLE while ``fabric_rst_n`` is low, as the
   AHB-Lite protocol requires. Its other outputs, ``hwdata`` included, are
   free while ``fabric_rst_n`` is low.

Hit lanes
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``laneN_valid``
     - 1
     - a word is presented (N = 0 to 3 for layers 1 to 4)
   * - ``laneN_last``
     - 1
     - the word is the last of its crossing on this lane
   * - ``laneN_data``
     - 32
     - the lane word
   * - ``crossing_valid``
     - 1
     - one pulse per crossing, in crossing order
   * - ``crossing_number``
     - 8
     - the number of the announced crossing, valid with ``crossing_valid``

The lanes are valid-only. Every crossing has at least one word on every
lane. The words of one crossing are in non-decreasing phi order.
``crossing_valid`` of crossing k comes no later than the first word of
crossing k on any lane, and no earlier than the first word of crossing
k - 8 on every lane.

.. list-table:: Lane word
   :header-rows: 1

   * - bits
     - field
     - description
   * - 12:0
     - ``phi``
     - pixel column, 0 to 8191
   * - 24:13
     - ``z``
     - pixel row, 0 to 4095
   * - 28:25
     - ``tot``
     - time over threshold
   * - 30:29
     - reserved
     - ignored on input, and cleared by the distributor
   * - 31
     - ``empty``
     - the layer has no hit in this crossing; the other bits are ignored

A word with ``empty`` set carries no hit. A layer without hits sends one
empty word with ``laneN_last`` set. A hit whose ``tot`` is below the
``TOT_THRESHOLD`` register is ignored.

Clusters
--------

Each engine clusters the hits of every layer as they arrive. A hit is a
word without ``empty`` whose ``tot`` is at least ``TOT_THRESHOLD``. A word
without a hit changes no cluster, but a last word still ends the crossing.
The column of a hit is its phi.

A cluster has its least phi, last phi, least z and greatest z. It is open at
a hit in column p while its last phi is p or p - 1, and closed from then on.
For each hit (p, z) in lane order:

#. Every cluster whose last phi is below p - 1 closes.
#. The hit joins every open cluster whose least z minus one is at most z
   and whose greatest z plus one is at least z. It never joins more than
   two.
#. A hit that joins one cluster becomes part of it (last phi p, z range
   widened to z). A hit that joins two merges them into one cluster with
   the hit.
#. A hit that joins none opens a cluster of its own, unless the place limit
   below loses it.

The last word of the crossing closes every cluster. Each cluster gives one
record.

.. list-table:: Cluster record (28 bits)
   :header-rows: 1

   * - bits
     - field
     - value
   * - 13:0
     - ``phi2``
     - least phi plus last phi (half-pixel units)
   * - 26:14
     - ``z2``
     - least z plus greatest z
   * - 27
     - ``multi``
     - the cluster holds more than one hit

A layer's list holds its records in increasing order of ``phi2``, then
``z2``, then ``multi``. Records that agree in all three are equal. While no
hit is lost, the records and their order do not depend on the order of the
hits within a column. Whether a hit is lost can depend on that order, and
so can the records of a crossing that lost one.

Limits
   A layer holds at most 64 records per crossing. The 64 first in list order
   are kept, the others are dropped and the crossing is marked truncated.

   A hit that joins no open cluster is lost when n + max(0, h - 4) >= 4. Here
   n is the number of clusters that stay open after step 1, and h is the
   number of records of clusters closed at this or earlier hits whose
   ``phi2`` is at least the least value of least phi plus last phi over those
   n clusters (h is 0 when n is 0). Clusters that the hit closes in step 1
   count in h and never in n, so a hit that closes every open cluster is
   never lost. Loss therefore starts with four clusters open at once, or
   with fewer open and more than four records held back behind an open
   cluster (the Spoleto-TSU plan, section Clusterer, gives the occupancies).
   The rule depends only on the order of the hits, not on the cycles
   between lane words.

   A lost hit opens and joins nothing and gives no record, and the other
   hits of the layer are clustered as if it had not been sent. At the ports
   the loss shows only as ``truncated`` on every word of the crossing and
   one count in ``ENGINE_TRUNCATED``. Hits (10, 100), (10, 200), (10, 300),
   (10, 400) and (500, 100) lose nothing and give five records.

Seeds
-----

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (a floor
division by a power of two). ``|x|`` is the absolute value.

The search runs three stages over the sorted lists. Stage 1 takes the layer-1
records in list order as candidates against the layer-2 list. Stage 2 takes
the doublets of stage 1, in order, against the layer-3 list, and stage 3 takes
the triplets of stage 2 against the layer-4 list. Every candidate carries the
``phi2`` of its layer-1 record as its key, so the candidates of each stage
are in non-decreasing key order.

Window procedure
   Every stage keeps a pointer ``ptr`` into its list (from 0), a history of
   at most ``HISTORY_DEPTH`` = 8 records in list order, and the ``phi2`` of
   the last record that left the history (none at the start of a search).
   Stages 2 and 3 also keep a skip mark (none at the start of a search).
   ``WINDOW_CAP`` is 7. For each candidate in order, with the stage's
   half-width ``hw``, ``klo = key - hw`` and ``khi = key + hw``, the stage
   sets a scoring window ``lo`` to ``hi``. ``klo`` and ``khi`` are clipped to
   0 and 16383. Stage 1 uses ``lo = klo`` and ``hi = khi``. Stages 2 and 3
   use the extrapolation ``pe`` below and the stage's ``RESIDUAL_LIMIT``,
   written ``lim``:
   ``hi = min(pe + lim, khi)`` and ``lo = min(max(pe - lim, klo), hi + 1)``.
   The window is empty when ``lo = hi + 1``. Each candidate counts the
   records it scores and, in stages 2 and 3, walks: the records it takes
   below ``lo``.

   #. The candidate has lost records if its window is not empty and either
      a record has left the history with ``phi2`` at least ``lo``, or the
      skip mark lies above ``lo``.
   #. The history records with ``lo <= phi2 <= hi`` are scored, in list
      order, and counted.
   #. While ``ptr`` is inside the list, with ``r`` the ``phi2`` of the
      record at ``ptr``:

      - ``r > hi`` ends the candidate.
      - ``r < klo`` is passed (``ptr`` advances).
      - ``r >= lo``: if the count has reached ``WINDOW_CAP``, the candidate
        ends and has lost records. Otherwise the record is taken: it is
        scored, counted, pushed into the history (the oldest entry leaves
        when it holds ``HISTORY_DEPTH``) and passed.
      - ``r < lo`` (stages 2 and 3): if the walk has reached
        ``WINDOW_CAP``, a candidate with an empty window ends. Otherwise
        it seeks: ``ptr`` becomes the position of the first record with
        ``phi2 >= lo`` (the list length if there is none) and the skip mark
        becomes ``lo``. With the walk below ``WINDOW_CAP`` the record is
        taken without being scored: it adds one to the walk and is pushed
        and passed.
      - In stages 2 and 3, after the candidate's first taken record, with
        ``b = 512 * floor(lo / 512)`` and ``t`` the position of the first
        record with ``phi2 >= b`` (the list length if there is none): if the
        window is not empty and ``t >= ptr + 7``, the candidate jumps.
        ``ptr`` becomes ``t``, the walk grows by one and the skip mark
        becomes ``b``. The records jumped or sought over are neither taken
        nor scored.

   #. Of the scored records that are compatible, the one with the least
      score is kept, the earliest in list order on a tie. A candidate with a
      kept record gives one output; otherwise it gives none.

   In stage 1 every taken record is scored. In stages 2 and 3 a record below
   ``lo`` and at or above ``klo`` is taken without being scored, because a
   later candidate with a lower ``pe`` may score it from the history. A
   candidate with an empty window scores nothing and never loses records.
   The result depends only on the lists, the candidates and the
   configuration, never on timing.

   Loss then starts at these occupancies. The cap ends a candidate with
   loss when the history records in its scoring window, together with the
   records from ``ptr`` up to ``hi`` that lie at or above ``lo``, number
   more than 7. Every record from ``lo`` (at least ``klo``) up to ``ptr``
   has been pushed, so the history test finds loss exactly when more than 8
   records lie between ``lo`` and ``ptr``. A candidate walks at most seven
   records below ``lo``, a jump counting as one, and then seeks ``lo``, so
   the records below its own ``lo`` never cost a candidate its window. A
   jump passes the records below ``b`` and a seek those below ``lo``, and a
   later candidate whose ``lo`` lies below the skip mark is marked whether
   or not it needed a record that was passed over. These
   tests may mark a candidate that would have found nothing more. A record
   that lies beyond ``khi`` or below ``klo`` is never scored and its absence
   is not marked, so the half-widths must cover ``pe`` plus or minus
   ``lim``.

Stage 1 (doublets)
   For a layer-1 record (``p1``, ``z1``) and a layer-2 record (``p2``,
   ``z2``): ``dphi = p2 - p1``, ``dz = z2 - z1``, and
   ``z0 = (z1 * (256 + R1) - z2 * R1) >>> 8``, with ``R1`` the stage-1
   radius ratio. The pair is compatible when ``|z0 - 4096| <= Z0_LIMIT`` and
   ``4 * lo_z <= dz <= 4 * hi_z``, where ``lo_z`` and ``hi_z`` are the signed
   bytes of entry ``z1[12:9]`` of the stage-1 z-window table. The score is
   ``|z0 - 4096|``. The doublet carries ``p1``, ``z1``, ``dphi``, ``dz``,
   ``z0 - 4096`` and the truncated flag.

Stages 2 and 3 (extension)
   For a candidate and a record (``pn``, ``zn``) of layer 3 (stage 2) or 4
   (stage 3), with the stage's ratio ``R`` and ``dphi`` and ``dz`` as
   carried in the doublet's 10-bit fields:
   ``pe = p1 + ((dphi * R) >>> 8)``, ``ze = z1 + ((dz * R) >>> 8)``,
   ``res = pn - pe`` and ``zres = zn - ze``. The pair is compatible when
   ``|res| <= RESIDUAL_LIMIT`` and ``4 * lo_z <= zres <= 4 * hi_z``, from
   entry ``z1[12:9]`` of the stage's table. The score is ``|res|``. The
   output carries the candidate's fields, the residual of this layer, and
   the truncated flag, set when the candidate carried it or lost records
   in this stage.

.. list-table:: Seed word (80 bits)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``crossing``
     - crossing number
   * - 8
     - ``last``
     - last word of the crossing
   * - 9
     - ``empty``
     - the crossing gave no seed; ``phi1`` to ``res4`` are 0
   * - 10
     - ``truncated``
     - see below
   * - 24:11
     - ``phi1``
     - ``p1``
   * - 37:25
     - ``z1``
     - ``z1``
   * - 49:38
     - ``z0``
     - ``z0 - 4096``, two's complement
   * - 59:50
     - ``dphi``
     - ``dphi``, two's complement
   * - 69:60
     - ``dz``
     - ``dz``, two's complement
   * - 74:70
     - ``res3``
     - residual at layer 3, two's complement
   * - 79:75
     - ``res4``
     - residual at layer 4, two's complement

Seeds of a crossing leave in the order of their layer-1 records. The
configuration must keep the fields in range: ``STAGE1_HALF_WIDTH`` at most
511, every z-window byte between -127 and 127, ``Z0_LIMIT`` at most 2047 and
each ``RESIDUAL_LIMIT`` at most 15. Outside these ranges the fields wrap.

``truncated`` is set on every word of a crossing that lost a record to the
64-record limit, lost a hit to the clusterer's place limit, or was dropped,
and on a seed whose candidate lost records at any stage. It is also set on the last word of a crossing in which any
candidate of any stage lost records (window loss), whether that candidate
gave an output or not. A crossing without seeds gives one word with
``empty`` and ``last`` set. A dropped crossing gives one word with
``empty``, ``truncated`` and ``last`` set. A crossing that lost records to
the 64-record limit or to window loss and gave no seed gives the same word,
so these are told apart only by the counters.

Seed output
-----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``seed_valid``
     - 1
     - a seed word is presented
   * - ``seed_data``
     - 80
     - the seed word
   * - ``seed_ready``
     - 1
     - the track fitter accepts the word

A word is transferred at each ``clk`` edge at which ``seed_valid`` and
``seed_ready`` are both high. Once ``seed_valid`` is high, it and
``seed_data`` hold until the transfer.

The words of different crossings may interleave. A crossing is open from its
first word until its word with ``last`` set. The receiver may rely on these
rules:

- Every announced crossing gives at least one word. Exactly one of its words
  has ``last`` set, and it is the crossing's final word. An empty or dropped
  crossing gives that one word alone.
- The words of one crossing leave in the order given under Seeds, though not
  necessarily back to back.
- Crossings ``k`` and ``k + 8`` (crossing indices, the same engine) do not
  overlap: the ``last`` word of ``k`` leaves before the first word of
  ``k + 8``.
- At most eight crossings are open at once.
- The open crossings lie within 176 consecutive crossing indices. While the
  link receiver numbers crossings consecutively modulo 256, no two open
  crossings have the same ``crossing`` field.

A lost crossing carries the number queued before it plus one (section
Throughput and overflow). Under consecutive numbering that is its own
number. Under any other numbering its dropped word can carry the field of
another open crossing, and the receiver can then no longer tell the two
apart by the field alone.

The order between crossings is left free, and the receiver must not rely on
it. Crossings may close in another order than their announcement, and up to
175 later crossings can close before an earlier one. A receiver assembles
each crossing from the words with its ``crossing`` field and takes it as
complete at its ``last`` word.

For reference, the design orders words at each merge node, not at the port.
Every node passes one word a cycle, and of the two words at the heads of its
inputs it passes the one of the earlier crossing index. The index is carried
inside the block beside each word (the Spoleto-TSU plan, section Seed
output) and is not part of ``seed_data``, so the order of service is the
same for any numbering of the link. A word that a node passed while its
other input was empty stays ahead of every word that the node passes after
it, including words of earlier crossings. A later crossing's word can
therefore leave before an earlier one's even while both wait in the block.

A core reset ends every open crossing without its ``last`` word. Up to
eight crossings can be open at that moment, one per engine, and the
crossings after the reset may reuse their numbers. The receiver must
therefore see the core reset. It discards every crossing that it holds open
when ``rst_n`` falls, and every word that it takes while ``rst_n`` is low.

Throughput and overflow
-----------------------

The block accepts one word per lane per cycle. Crossing index ``k``
(counted from 0 after the core reset) goes to engine ``k mod 8``, and to that
engine's list buffer ``(k / 8) mod 2``. An engine finishes the search of a
crossing within ``2N + 40 + d`` cycles, counted from the later of the
crossing's last lane word at the engine and the end of the engine's previous
search, leaving out cycles in which the engine's output queue is full. N is
the number of hits on the crossing's largest layer. d is the largest over
the four layers of max(0, p - 2), where p is the number of records left in
the layer's places and store at the end of the cycle in which its clusterer
takes the last word. p is at most 8, so d is at most 6. Examples:

- hits (10, 100), (10, 200), (10, 300) and a last hit (12, 500) give p = 3
- hits (10, 100), (10, 200), (10, 300), (10, 400), (12, 100) and a last hit
  (12, 200) give p = 4
- a layer of one empty word gives p = 0

The first word of an engine's next crossing can reach it in the cycle of
the previous crossing's last record write, when a lane of that crossing
ends with p = 8 and the seven crossings in between send one word each on
it. Each crossing's lists still hold exactly its own records.

The requirement is ``2N + 40``. The design asserts it on every crossing
with its largest record count in place of N, which is never looser because
a record holds at least one hit. The design does not meet it for every
input at N = 64. The longest search known ends 224 cycles after the
crossing's last lane word, on a crossing of 64 hits a layer with wide key
windows in every stage, found by a hill climb of search time; with its four
lanes sent together it takes 190 cycles, the longest in the search-bound
check (``make search-bound``). ``make search-worst`` fails on any crossing
of that check that takes longer than 224 cycles.

Every list buffer is free before the first word of its next crossing
reaches the engine, as long as every search ends within ``2N + 40 + d``
cycles and no lane runs more than 140 cycles behind its crossing's 22-cycle
slot. With a single search of the worst length above, and the searches
around it within that bound, no lane word or crossing number is lost up to a
lateness of 90 cycles. Searches over 176 cycles can follow one another on
one engine, and then the wait grows from one rotation to the next. With the
searches that the design makes today, no lateness is therefore guaranteed
(the Spoleto-TSU plan, section Lane lateness and overflow).

Each lane has a 32-word FIFO in the distributor. A word waits there until
its engine's buffer is free. When a word finds its FIFO full, its crossing is
dropped on that lane: words already queued go on, the rest of the crossing
is discarded, and one drop marker closes it. While drop markers wait for
room, every crossing that starts on that lane is dropped as a whole. The
engine treats a crossing as dropped when any lane closes it with a drop
marker or when its number was lost, and returns one dropped-crossing word.

The crossing-number queue holds 40 numbers. A crossing announced while the
queue is full, or while lost crossings still wait for room in it, is lost:
it is queued later with the number of the crossing queued before it plus one
(modulo 256) and is dropped. Every dropped crossing is counted.

Engine interface
----------------

The engine is a hardened partition placed eight times. Every data and
control input is registered at its boundary, and every output comes from a
register. ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not
registered. A signal is in cycle c when it is held from ``clk`` edge c to
edge c + 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered twice inside
   * - ``hit_valid``
     - in
     - 4
     - a lane word for this engine, one bit per lane
   * - ``hit_last``
     - in
     - 4
     - the word closes its crossing on that lane
   * - ``hit_data``
     - in
     - 128
     - lane words, lane N on bits 32N+31:32N, shared by all engines
   * - ``crossing_valid``
     - in
     - 1
     - the number of this engine's next crossing
   * - ``crossing_number``
     - in
     - 8
     - its number
   * - ``crossing_lost``
     - in
     - 1
     - the number was lost; the crossing is dropped
   * - ``load_ready``
     - out
     - 2
     - list buffer A (bit 0) or B (bit 1) is free or loading
   * - ``seed_valid``
     - out
     - 1
     - a seed word (every cycle with it high is a transfer)
   * - ``seed_data``
     - out
     - 80
     - the seed word
   * - ``seed_ready``
     - in
     - 1
     - room for two more words
   * - ``cfg_valid``
     - in
     - 1
     - a register access
   * - ``cfg_write``
     - in
     - 1
     - write (broadcast to every engine) or read
   * - ``cfg_select``
     - in
     - 1
     - this engine answers the read
   * - ``cfg_addr``
     - in
     - 10
     - word address, ``haddr[11:2]``
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, 3 cycles after ``cfg_valid`` at the port, else 0
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 2
     - scan shift enable and chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs

Lane words
   In ``hit_data`` a word with bit 31 and bit 30 set is a drop marker, made
   by the distributor; it always has its ``hit_last`` bit set. Each lane
   fills the engine's buffers in turn, A then B, switching after each word
   with ``hit_last``. A lane's first word of a crossing comes at least 8
   cycles after its last word of the engine's previous crossing.

Crossing numbers
   ``crossing_valid`` pulses once for each crossing of this engine, in the
   same buffer order, no later than the crossing's first lane word. It comes
   only while ``load_ready`` of that buffer is high, once each time it has
   risen.

Buffers
   ``load_ready`` is low while the engine is in reset and rises with it.
   A buffer is loaded once its four lanes have closed the crossing and its
   number has arrived. ``load_ready`` for it then falls, for at least one
   cycle, and rises when the search of that crossing has ended. Searches
   take the buffers in turn. The distributor sends a lane's words only to a
   buffer whose ``load_ready`` is high and which that lane has not closed
   since ``load_ready`` last fell.

Seed port
   ``seed_ready`` is registered at the engine input. The engine presents a
   word in cycle ``c`` only if ``seed_ready`` was high in cycle ``c - 2``.
   A receiver that drives ``seed_ready`` high must be able to take a word in
   each of the next two cycles.

Register port
   Writes are broadcast to every engine. For a read, the top sets
   ``cfg_select`` of one engine only. Accesses come at most one every four
   cycles. An engine answers the counter addresses of every e with its own
   counters. A write to an address that holds no register changes nothing.

AHB-Lite and scan ports
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 12
     - byte address
   * - ``htrans``
     - in
     - 2
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``hwrite``
     - in
     - 1
     - write
   * - ``hsize``
     - in
     - 3
     - transfer size, 2 (word) only
   * - ``hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - the previous transfer on the bus has completed
   * - ``hreadyout``
     - out
     - 1
     - this slave's data phase completes
   * - ``hresp``
     - out
     - 1
     - ERROR when high
   * - ``hrdata``
     - out
     - 32
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable for every chain and clock-gate test enable
   * - ``scan_in``
     - in
     - 17
     - chain inputs; chains 0 to 15 on ``clk`` (chain 2e + c passes
       engine e's chain c), chain 16 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 17
     - chain outputs; with ``scan_en`` low each shows the last flop of its
       chain, which no reset loads, and carries nothing

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high.
BUSY and IDLE get a zero-wait OKAY response. An ERROR takes two cycles, the
first with ``hreadyout`` low.

Registers
---------

The AHB-Lite port is a 32-bit slave on ``fabric_clk``. Byte addresses are
``haddr[11:0]``. Every access must be a word (``hsize`` = 2) on a word
address. An access of another size, to an address that is not a word
address, to an address not listed, or a write to a read-only register,
gets an ERROR response and changes nothing. Registers from 0x100 up live in
the core domain. Their accesses take at most 16 ``fabric_clk`` wait states
while the request crosses to ``clk`` and back, and get an ERROR response
while the core is in reset. Writes to configuration registers go to all
engines at once, and reads of them return engine 0's copy.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x5453_5501
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - the core is in reset, as seen by the fabric side
   * - 0x008
     - ``SCRATCH``
     - RW
     - 31:0
     - fabric-side scratch register, 0 after the fabric reset
   * - 0x100
     - ``TOT_THRESHOLD``
     - RW
     - 3:0
     - least ``tot`` of a hit
   * - 0x104
     - ``STAGE1_HALF_WIDTH``
     - RW
     - 13:0
     - stage-1 half-width in ``phi2`` units
   * - 0x108
     - ``STAGE1_RATIO``
     - RW
     - 9:0
     - ``R1``, r1 / (r2 - r1) in units of 1/256
   * - 0x10C
     - ``Z0_LIMIT``
     - RW
     - 10:0
     - beam-line window in ``z2`` units
   * - 0x110
     - ``STAGE2_HALF_WIDTH``
     - RW
     - 13:0
     - stage-2 half-width
   * - 0x114
     - ``STAGE2_RATIO``
     - RW
     - 11:0
     - (r3 - r1) / (r2 - r1) in units of 1/256
   * - 0x118
     - ``STAGE2_RESIDUAL_LIMIT``
     - RW
     - 3:0
     - largest ``|res|`` at layer 3
   * - 0x11C
     - ``STAGE3_HALF_WIDTH``
     - RW
     - 13:0
     - stage-3 half-width
   * - 0x120
     - ``STAGE3_RATIO``
     - RW
     - 11:0
     - (r4 - r1) / (r2 - r1) in units of 1/256
   * - 0x124
     - ``STAGE3_RESIDUAL_LIMIT``
     - RW
     - 3:0
     - largest ``|res|`` at layer 4
   * - 0x140 + 4i
     - ``STAGE1_ZWIN[i]``
     - RW
     - 15:0
     - ``hi_z`` (15:8) and ``lo_z`` (7:0), signed, for z bin i = 0 to 15
   * - 0x180 + 4i
     - ``STAGE2_ZWIN[i]``
     - RW
     - 15:0
     - as above, stage 2
   * - 0x1C0 + 4i
     - ``STAGE3_ZWIN[i]``
     - RW
     - 15:0
     - as above, stage 3
   * - 0x200 + 32e
     - ``ENGINE_CROSSINGS[e]``
     - RO
     - 31:0
     - crossings whose last word engine e has sent, dropped ones included
       (e = 0 to 7)
   * - 0x204 + 32e
     - ``ENGINE_SEEDS[e]``
     - RO
     - 31:0
     - seeds (not counting empty words) sent by engine e
   * - 0x208 + 32e
     - ``ENGINE_TRUNCATED[e]``
     - RO
     - 31:0
     - crossings of engine e with ``truncated`` on any word, dropped ones
       included
   * - 0x20C + 32e
     - ``ENGINE_DROPPED[e]``
     - RO
     - 31:0
     - dropped crossings returned by engine e
   * - 0x210 + 32e
     - ``ENGINE_WINDOW_LOSS[e]``
     - RO
     - 31:0
     - crossings of engine e with window loss, counted when their last word
       is sent (also counted in ``ENGINE_TRUNCATED[e]``)
   * - 0x300 + 4N
     - ``LANE_DISCARDED[N]``
     - RO
     - 31:0
     - words of lane N discarded before the first ``crossing_valid``
   * - 0x310 + 4N
     - ``LANE_DROPPED[N]``
     - RO
     - 31:0
     - crossings dropped on lane N, counted when the drop marker is made
   * - 0x320
     - ``NUMBERS_LOST``
     - RO
     - 31:0
     - lost crossing numbers (announced while the queue was full or while
       lost crossings waited for room)
   * - 0x330 + 4N
     - ``LANE_WAITED[N]``
     - RO
     - 31:0
     - crossings whose first word on lane N, on entering the distributor,
       found its list buffer busy (not counting the wait for the engines to
       leave a core reset)

Counters wrap at 2^32 and clear on the core reset. Unused bits read as 0 and
are ignored on write.

Where requests meet
   AHB transfers complete in order, one at a time. A configuration write
   that completes (its response is given) before the first word of a
   crossing reaches an engine is used for that whole crossing.
   ``TOT_THRESHOLD`` is taken once per crossing, as it stands when the
   crossing's first lane word, on any lane, reaches the engine, and applies
   to every layer of the crossing. A write to it that completes while the
   crossing loads gives the crossing either the old or the new value on all
   four layers. A write to any other configuration register during a
   crossing's search gives that crossing any mix of old and new values.
   A counter read returns its value before or after an increment of the
   same cycle. A fabric reset during a core access abandons the response.
   A core reset during a core access ends it with ERROR.
