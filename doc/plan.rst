Spoleto-TSU plan
================

Spoleto-TSU filters the pixel hits of one detector quadrant and seeds tracks
from them. Four hit lanes, one per layer, feed a lane distributor that hands
whole crossings in turn to eight identical seeding engines. Each engine
clusters its hits, keeps them in sorted lists in SRAM and runs three chained
search stages that build doublets, triplets and finally four-layer seeds. A
merge tree returns the seeds on one valid/ready stream, where the words of
different crossings may interleave.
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
     - boundary registers, ``tot`` filter, four open places per layer with
       join and merge, a four-record ordered store, the 64-record limit,
       record writes in key order into the buffer being loaded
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
       each passing one word a cycle, the earlier crossing's first by a
       9-bit crossing tag that the pair nodes form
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

Clusterer
---------

Each lane has its own clusterer between the boundary register and the lists
of its layer. It keeps up to four open clusters in places, merges the ones
that a hit joins, and writes the finished records into the list in key
order through a small ordered store. The rules below make the records
independent of the order of hits within a phi column, which one open
cluster per layer did not give (DR-14).

Hits and columns
~~~~~~~~~~~~~~~~

A hit is a lane word without ``empty`` whose ``tot`` is at least
``TOT_THRESHOLD``. Any other word has no hit. It joins, opens and closes
nothing and leaves the column where it was, although a last word still ends
the crossing (DR-20).

The column of a hit is its phi. The lane is in phi order, so a hit lies in
the column of the previous hit, in the next one, or further on. A cluster is
open at a hit in column p while its last phi is p or p - 1. Each place keeps
two bits for this, whether its last phi is the current column and whether
it is the current column or the one before, so the test needs no compare of
phi per place. Once a cluster is no longer open it never will be again, and
its record is final. We call it closed.

Each place holds:

- the least phi and ``phi2`` so far (least phi plus last phi)
- the least z minus one and the greatest z plus one, so that the join test
  compares the hit's z directly
- ``multi`` and the two column bits
- its age against the other places (six bits for the four places)

Join and merge
~~~~~~~~~~~~~~

A hit (p, z) joins every open cluster for which z lies from its least z
minus one to its greatest z plus one.

- It joins none. It opens a cluster in a free place, with ``phi2`` = 2p and
  z range z to z.
- It joins one. That cluster's ``phi2`` becomes its least phi plus p, and
  its z range grows to take z.
- It joins two. The two clusters and the hit become one cluster in the place
  of the older one, and the younger place is freed.

A hit never joins three clusters. The z ranges of open clusters are
disjoint and at least one row apart: a hit that opens a cluster lies more
than one row from every open range, and a hit that joins or merges makes a
range that is the union of the ranges it joined and its own row, which
touch. A row within one row of two ranges therefore lies in the one-row gap
between them, and no third range fits there. In a merge the lower cluster
gives the least z and the upper one the greatest z.

Least phi never falls along a lane, so of two places the older has the
smaller or equal least phi, and a merge keeps the older place's least phi.
Its new ``phi2`` is that least phi plus p, computed for every place in the
same cycle as the compares.

The join test, the merge and the choice of a free place form the clusterer's
recurrence, one hit a cycle: the hit's z against each place's two bounds,
then the update of the places. Write-out feeds that update. A place whose
closed record leaves in a cycle is free for that cycle's hit, so the column
step, the key order of the closing places, the bound test and the store's
compare all lie in front of the choice of the free place and the load of its
fields. That path is the clusterer's longest after synthesis (section
Sizes).

Order within a column
~~~~~~~~~~~~~~~~~~~~~

Within one column the clusters that come out are the connected groups of
this relation:

- a hit and a cluster open before the column are linked when the hit lies
  within one row of the cluster's range
- two hits of the column are linked when their z differ by at most one

A hit that arrives links to every earlier member of a group whose range it
touches, because a group's range is the union of its members' ranges and
rows, which touch one another. The merge rule joins exactly those groups.
Clusters open before the column are never linked to each other directly.
The groups of a column therefore do not depend on the order of its hits,
and neither does what each place holds after the column. By induction over
the columns, the clusters of a layer and their records do not depend on the
order of hits within a column.

This holds only while no hit is lost at the place limit (section Limits).
Take single hits at (5, 100), (5, 200) and (5, 300), which stay open into
column 6, followed by (6, 10), (6, 11) and (6, 12). In that order the three
hits of column 6 form one cluster with ``z2`` = 22 and nothing is lost. In
the order (6, 10), (6, 12), (6, 11) the hit at z 12 finds four clusters open
and is lost, and the cluster ends with ``z2`` = 21 on a truncated crossing
(DR-33). The 64-record limit keeps the lowest keys and does not depend on
the order.

Record order
~~~~~~~~~~~~

The list is sorted by key, which is ``phi2``, then ``z2``, then ``multi``.
Two records of equal key are equal, so the order of the list is fixed.

A closed record may be written once no other cluster can still end with a
smaller or equal key. An open cluster ends with a ``phi2`` at least its
``phi2`` so far, which is its bound. A cluster that opens later starts at
``phi2`` 2c or more, where c is the current column, and a closed record has
``phi2`` at most 2c - 4. The record is therefore written when it is the
least of the closed records still waiting and its ``phi2`` lies below the
bound of every open cluster. One that has to wait for an open cluster is
held back. Bounds only grow, so a record that is held back now was held
back at every earlier cycle.

The store holds four records sorted by key. In each cycle the clusterer
writes at most one record, the smaller of the store's head and the least
closed record still in a place, when it meets the rule above. A closed
record in a place that is not written moves into the store when the store
has room or writes its head in the same cycle. The closed records in
places include those of the clusters that the present hit closes, because
such a record can tie with or lie below a waiting one. The least of them is
found from the key order of the places, whose keys do not change once the
cluster has closed. The bounds of the open places are compared in the
cycle itself.

When the last word of the crossing has been taken, every place is closed.
The records in the places and in the store are then written out merged in
key order, one a cycle, from the cycle after the clusterer has taken the
last word (DR-19).

Limits
~~~~~~

The 64-record limit is kept. Records are written in key order, so a layer
with more than 64 records keeps the 64 lowest keys and is marked truncated.

A hit that joins no open cluster needs a free place. A place is taken by an
open cluster or by a closed record that has not moved on. In each cycle the
least closed record in a place leaves it, written or into the store, unless
it is held back and the store holds four held-back records, and the hit of
that cycle may take the place it leaves. Clusters that the hit itself
closes count as closed here. A record that is not held back can wait in a
place for a few cycles after one hit closes several clusters, but a place
then leaves in every cycle, so such a wait never costs a hit its place. With n clusters that stay open at the hit and h
records held back (closed at this or earlier hits, with ``phi2`` at or
above the least bound of the clusters that stay open), the hit is lost when

   n + max(0, h - 4) >= 4

The lost hit still sets the column. The crossing is marked ``truncated``
on every word and counted in ``ENGINE_TRUNCATED``. The rule depends on the
order of the hits and not on the gaps between the words, so the reference
model gives the design's records exactly, loss included.

Two cases show the cycle at the limit:

- Hits (10, 100), (10, 200), (10, 300), (10, 400), then (500, 100) (DR-32).
  The fifth hit closes all four clusters. Nothing stays open, so none is
  held back, the least of the four is written in that cycle and the hit
  takes its place. The other three are written in the next three cycles.
- DR-19's layer ending at phi 112, then (200, 500) (DR-27). The last hit
  closes the three open clusters, with five records held back behind the
  long one until then. With no cluster left open, h is 0, one record is
  written and the hit takes its place.

Neither loses a hit. We compared the clusterer with the reference model in a
directed simulation of the clusterer alone, outside the testbench. Both
cases, DR-19's endings at phi 109, 112, 113 and 114, DR-33's two orders and
60,000 random layers of 4 to 64 hits (37,106 of them with a lost hit, half
of them with idle cycles between words) gave the same records and the same
loss. The comparison found four differences when the model's rule was
changed to n + max(0, h - 3) >= 4. A record is never
lost from the store.

Loss starts at these occupancies:

- four clusters that stay open, for a hit that joins none of them
- one long cluster open with two others, at a fifth held-back record
- one long cluster open with one other, at a sixth held-back record
- one long cluster open alone, at a seventh held-back record

A held-back record r lies inside the span of the open cluster L that holds
it back. With c the current column, L's last phi is at least c - 1 and r's
at most c - 2, and r's ``phi2`` is at least L's least phi plus c - 1, so
r's least phi lies above L's and its last phi at or above the middle of
L's span. In DR-19's case, a cluster at z 50 with a hit in every column
from phi 100 and one single hit a column after it at z 1000 and 1010 in
turn, the long cluster holds back about half the singles of its span less
one. Each single's hit finds two clusters open, so loss starts at the sixth
held-back record, with the single of column 114. Ending the layer at phi
112 or 113 leaves three clusters open and five records held back, p = 8,
without loss.

Where the limit is reached the records depend on the hit order again, but
such a crossing is marked truncated.

Drain at the crossing end
~~~~~~~~~~~~~~~~~~~~~~~~~

We call p the number of records left in the places and in the store at the
end of the clusterer's cycle of the last word (cycle T). It is defined by
that count alone. Records that are closed but not yet written are part of
it, so it cannot be read off the clusters open after the last hit (DR-28).
Four places and four store entries give p <= 8. Some layers:

.. list-table:: Records left at the last word
   :header-rows: 1

   * - layer
     - p
     - d
   * - (10, 100), (10, 200), (10, 300), last (12, 500)
     - 3
     - 1
   * - (10, 100), (10, 200), (10, 300), (10, 400), (12, 100), last (12, 200)
     - 4
     - 2
   * - DR-19's layer, last word at phi 112
     - 8
     - 6
   * - DR-19's layer to phi 112, then (200, 500), last (200, 600)
     - 8
     - 6
   * - only an empty word
     - 0
     - 0

The clusterer writes the p records in cycles T + 1 to T + p, one a cycle,
and each write reaches the list RAM a cycle later. Its close reaches the
buffer control in cycle T + max(2, p), which for p >= 2 is the cycle of the
second-to-last write at the RAM. The buffer control registers the close and
then the RAM select, so the list RAM stays with the loader for one cycle
after the close and takes the last write there. The drain therefore adds
d = max(0, p - 2) <= 6 cycles, taken on the lane that closes last.

The next crossing of the same engine can meet the drain, but only at its
last write. Crossing k + 8 follows crossing k on each lane behind at least
one word of each of the seven crossings between them, so its first word
reaches the clusterer in cycle T + 8 or later. At p = 8 that is the cycle of
the eighth write. While the drain runs, every place counts as closed and
writes go to the draining crossing's buffer, so the new hit takes a place of
its own, holds nothing back, and k's last record still lands in k's list.
From the next cycle the new crossing's places are open and its writes go to
the other buffer. The clusterer asserts that no word arrives while more than
one record of the earlier crossing is left.

We ran this case on the engine alone in a directed simulation outside the
testbench. At the engine's port, lane 0 carries:

- crossing k: (100, 50), then (c, 50) and (c, 1000) for odd c or (c, 1010)
  for even c, for c = 101 to 112, 25 words with ``last`` on (112, 1010)
- seven idle cycles, where the lane carries the words of crossings k + 1 to
  k + 7 to other engines
- crossing k + 8: (0, 10), (1, 11), (3, 500) and (3, 700) with ``last``

The other lanes carry one word each in both crossings. Crossing k wrote its
13 records into its buffer, and the last one reached the RAM in the cycle
after k + 8's first word reached the clusterer. Crossing k + 8 wrote its 3
records into the other buffer. Both lists equal
the reference model's. The same held with (0, 10) as k + 8's only word and
with the DR-27 ending of the table above. With six idle cycles instead of
seven, an input that the distributor never makes, the assertion fires and
the last record of k reaches the RAM after the search has taken it.

The buffer control asserts ``search_start`` 5 + d cycles after the port
cycle of the last lane word, and the search works from the next cycle, so
the first row of the latency table is 6 + d. The same simulation measured
5 cycles at p = 1 and 2, 6 at p = 3, 7 at p = 4 and 11 at p = 8. The
directed simulation of section Limits also counted the writes, and each of
its layers wrote exactly p records after its last word.

The search time after the start rests on the estimate of section Search
time, N1 + N2 + 2 ``WINDOW_CAP`` + 20 cycles. With the drain, the bound
from the last lane word becomes

   N1 + N2 + 2 ``WINDOW_CAP`` + 26 + d <= 2N + 40 + d

The drain is not paid for by the layer. A held-back record lies in the
second half of the span of a long open cluster, which has fewer records than
hits, but that saving is absent in two cases:

- Open clusters hold nothing back. A layer whose last column holds three or
  four single hits at z apart has p = 3 or 4 and as many records as hits,
  so d is 1 or 2 with nothing saved.
- Only N1 and N2 enter the bound. A drain on layer 3 or 4 adds d while N1
  and N2 can stand at N.

The DR-11 crossing (N1 = N2 = 64) whose layer-4 lane ends on four single
hits in one column takes 128 + 14 + 26 + 2 = 170 cycles by the estimate,
and 174 with layer 4 ending as DR-19's case at phi 112 (p = 8, d = 6).

``make search-bound`` simulates the engine alone, outside the testbench, on
the DR-11 crossing with half-widths 20, 30 and 30 and residual limits of 15,
layers 1 and 2 as in section Where the argument fails, and layers 3 and 4
drawn at random around the layer-1 keys:

- up to four single hits a column, columns 2 to 7 apart, the first between
  phi 497 and 503
- each layer ending on four single hits in one column, on four single hits
  in four columns, or on DR-19's long cluster over 13 columns
- 64 hits on every layer, all four lanes ending in the same cycle

It runs 400 such crossings among directed ones. With the look-ahead search
the 400 end their search within 116 cycles of the last lane word, and the
review crossing, whose layer 4 ends on DR-19's long cluster (d = 6), within
114. The requirement of 2N + 40 is asserted on every crossing of every
testbench run.

Sizes
~~~~~

Four places keep the two particles of DR-14, two overlapping clusters and
two particles beside a long cluster apart. Each place is 57 flops and the
store is four records of 28 bits. With P places and S entries p <= P + S, so
every place and every entry adds one cycle to the worst drain. The
clusterer's recurrence is the z compare of four places and the update of
their fields, and the write-out (the places' key order, their bounds
against the store head and the least closed record, and the store's
insertion compare) runs beside it.

Synthesis at the slow corner gives these sizes (ideal clocks, before
repair). The clusterer alone was synthesized with the engine's synthesis
script, a clock of 1134 ps and 100 ps at its ports. The smaller clusterers
were trial builds of the same RTL with the constants changed, and are not
specified. The first and last rows are from synthesis at this revision, the
others from the trials at the change.

.. list-table:: Clusterer size
   :header-rows: 1

   * - build
     - flops
     - cells
   * - one clusterer, four places and four store entries
     - 487
     - 3,248
   * - trial, four places and two store entries
     - 430
     - 2,788
   * - trial, three places and two store entries
     - 357
     - 2,194
   * - engine with the one-cluster rule
     - 7,704
     - 30,946
   * - engine with four order-free clusterers
     - 9,188
     - 41,287
   * - the same with the threshold kept per crossing (DR-34)
     - 9,214
     - 41,683

The engine grows by 10,341 cells, about 2,600 a clusterer, against an aim
of 1,500. Most of it is the places' fields with their update muxes, the key
order of the places (six compares of 28 bits) and the store's insertion
compares and shifts.

The engine's worst path after synthesis runs from the boundary register's
phi through the column step, the choice of the place that leaves and the
free place into a place's ``z2``, at -150.4 ps before repair (``make
synth-engine`` at this revision, with ideal clocks). Write-out therefore
does feed the place update (section Join and merge). Placement repairs it.
We timed the clusterer's paths on the placed engine of ``make
place-engine`` at this revision (global placement, repair and detailed
placement, ideal clocks, placement parasitics, slow corner):

.. list-table:: Clusterer paths after placement
   :header-rows: 1

   * - path
     - slack (ps)
   * - lane z through the join test and the merged bounds into ``z2``,
       the clusterer's worst
     - +56.6
   * - lane phi into ``z2``, where the synthesis worst path starts and ends
     - +69.8
   * - into ``z_high``
     - +126.2
   * - engine's worst, stage 2 history into its score
     - +16.4

The engine's placement, with the floorplan sized from this netlist at 52%,
gives a 176.1 by 89.4 um die (from 156.9 by 79.7 um) and 50.0% utilization
by the project's measure. The top's grid follows the engine's size, and
section Floorplan gives the top as laid out on this engine.

Synthesized alone, a clusterer has 3,248 cells and 431.0 um², so the four
take about 31% of the engine's cells, 21% of its flops and 26% of its
6,728 um². Keeping the threshold per crossing adds 26 flops (a copy per
buffer and a registered copy per lane). The rest of its 396 cells is the
spread between synthesis runs, and the area grows by 0.3%. The engine's
worst path after synthesis still runs from the boundary register's phi into
the clusterer's places, at -150.4 ps before repair (-153.4 ps before the
change, into the store), and it does not pass the threshold.

From synthesis to placement the engine grows from 41,675 standard cells
(6,125.6 um² without the macros) to 43,723 (6,957.6 um²), 4.9% more cells
and 13.6% more cell area, and the placement adds 1,873 tap cells. Much of
the area is the scan flops that replace the synthesized ones. These figures
are from placement, before the clock tree, hold repair and routing.

Search stages
-------------

The three stages are one design with two scoring rules. Each stage reads its
sorted list ahead of its candidates, and a head candidate works through the
records at the stage's pointer. It passes records below its window, takes the
records it needs into a history of ``HISTORY_DEPTH`` entries, and retires.
When a candidate reaches the head, the history records inside its window are
scored in parallel. Every record a head scores stays in the history until it
retires, and the best pick reads them there.

The window procedure below is defined record by record, in list order, and
its results never depend on timing. The hardware applies it to up to
``DECIDE_WIDTH`` = 4 records a cycle (section Reading ahead).

Stage 1 scores its key window, key plus or minus the half-width (``klo`` to
``khi``). A record below it is passed. A record inside it is scored and
pushed, unless the head has already counted ``WINDOW_CAP`` records (history
records in the window included), in which case the head retires. A record
above the window, or the end of the list, retires the head.

Stages 2 and 3 forward the hit nearest the extrapolated phi ``pe``, so they
score what is nearest ``pe`` first. A record further than the residual limit
R from ``pe`` can never be accepted, so the scoring window is ``pe - R`` to
``pe + R``, clipped to the key window ``klo`` to ``khi``:

- ``hi = min(pe + R, khi)``
- ``lo = min(max(pe - R, klo), hi + 1)``, so the window is empty when
  ``lo = hi + 1``

A record below ``klo`` is passed. A record from ``lo`` up to ``hi`` is taken:
it is scored, counted, pushed into the history and passed. A record from
``klo`` up to below ``lo`` is taken too, because a later candidate with a
lower ``pe`` may need it: it is pushed and passed without being scored, and
adds one to the head's walk. The count starts at the number of history
records inside the scoring window. Once it has reached ``WINDOW_CAP``, the
next record from ``lo`` up to ``hi`` retires the head. Once the walk has
reached ``WINDOW_CAP``, the next record below ``lo`` starts a seek (section
Forward jump and seek), or retires a head whose window is empty. A record
above ``hi``, or the end of the list, retires the head as well. A head whose
window lies wholly below its key window (``pe + R < klo``) retires at once.

A stage without a head candidate passes every record below the oldest key
still on its way to it, less its own half-width. The oldest key is the
upstream stage's head, its scoring pipeline, the queue between them, or a
candidate waiting for its window. No later candidate can reach such a
record, because keys arrive in non-decreasing order and ``lo`` never lies
below ``klo`` unless the window is empty. For the same reason a skip bound
that is one cycle old is safe, and we register it.

The window bounds of the next candidate are computed into registers before
it reaches the head. In stages 2 and 3 this takes one cycle more than in
stage 1, since ``pe`` needs the ratio product: a candidate leaves the queue
with its products into a prepare register, and its ``pe``, ``lo``, ``hi``
and ``klo`` are registered in the next cycle.

Reading ahead
~~~~~~~~~~~~~

Each stage reads its list RAM in list order, one record a cycle, into
``AHEAD_DEPTH`` slots indexed by position. It reads as long as the list has
records and the position read lies less than ``AHEAD_DEPTH`` past the
pointer, whether a candidate is present or not. Every stage holds 32
records. A stage that waits for its candidates
therefore has up to 32 records of its list read when they come, and no
longer reads them one after another behind the stage before it (section
Reads in sequence).

The four records from the pointer on are kept in window registers. Each
cycle the head applies the window procedure to them in list order: it
passes, walks or scores each in turn, and stops at a record above ``hi``,
the end of the list, the cap, a full walk with a record below ``lo`` still
at the pointer, a jump, or a record not yet read. The pointer moves past the
records used, and the window registers load the next four from the window
and the slots. Passes all come before the first take, since the list is
sorted, so the records a head pushes in one cycle are consecutive and the
history shifts by up to four. A stage with no candidate passes up to four
records below its skip bound a cycle in the same way.

At most one head retires in a cycle. The next candidate becomes the head in
the cycle after, with its count and its loss tests taken on the history as
that cycle's pushes leave it, and works from where the pointer stands.
Scoring reads the history in the cycle after the retirement, when it holds
the retired head's last pushes and none of the next head's.

A record read returns the cycle after its address. A returned record for a
position other than the next one expected is dropped, which discards a read
in flight when the pointer has moved past the records held. When the
pointer moves to a new place (a jump or the end of a seek), the slots keep
the records from there on, the window registers load from the slots in the
next cycle, and the stage decides nothing in that cycle. If the new place
lies past the records held, reading starts there afresh.

Forward jump and seek
~~~~~~~~~~~~~~~~~~~~~

A head whose ``lo`` lies far above the pointer would walk every record
below ``lo`` before it reaches ``pe``. Stages 2 and 3 therefore jump over
such records with a coarse index of their list, and seek ``lo`` within its
bucket. The index cuts ``phi2`` into 32 buckets of 512 values
(``phi2[13:9]``), and entry k holds the position of the first record at or
above 512k, or the list length when there is none. Each list of layers 3
and 4 has its own index in each buffer. Records are written in ``phi2``
order, so the write to position p sets the entries from the bucket after
the previous record's up to the record's own bucket to p, and the write to
position 0 starts the index afresh.

For a head with bucket edge ``b = 512 * floor(lo / 512)``, which never lies
above ``lo``, the target ``t`` is the index entry of ``b``. When the head
pushes its first record, and with ``ptr`` the position after it, the head
jumps if its scoring window is not empty and ``t >= ptr + WINDOW_CAP``. The
jump ends that cycle's decision, sets the pointer to ``t`` and adds one to
the walk. The records jumped over lie below ``b`` and so below ``lo``, and
the head would never have scored them. They enter no history. The stage
keeps ``b`` as its skip mark, and a later candidate whose window is not
empty and whose ``lo`` lies below the mark has lost records, as after an
eviction.

A history record inside the window lies at or above ``b``, so a head that
holds one has already passed ``t`` and never jumps. A head that jumps has
therefore taken one record only, and the records up to ``t`` all lie below
``b``, so the walk would fill on them with another record below ``lo`` at
the pointer.

A head whose walk has reached ``WINDOW_CAP`` with a record below ``lo``
still at the pointer seeks the first record at or above ``lo``. Every record
from the index entry of the bucket after ``lo``'s (the list length past the
last bucket) lies at or above ``b + 512`` and so above ``lo``, so that
entry bounds the seek. In the cycle the walk fills, each slot compares its
record with ``lo``. The records held are in list order from the pointer, so
those below ``lo`` end at one slot, found by its edge. When a record at or
above ``lo`` is held, or every record up to the bound, the pointer moves to
it at once. Otherwise the stage probes the list RAM from the last record
held, one position a cycle: first 1, 3, 7, 15 and so on positions after it,
until a probe lands at or above ``lo`` or the next would reach the bound,
then halving the span between the last record known below ``lo`` and the
first position known at or above it. Reading starts again at the record
found. The skip mark becomes ``lo``. The records sought over lie below
``lo``, enter no history, and mark a later candidate whose ``lo`` lies below
the mark, as after a jump. A head seeks at most once, because every record
after the one found lies at or above its ``lo``.

A run of passes can end in the same probe search. When seven passes in a
row leave the window empty, with records still to read and the record
returning in that cycle, if any, still below the bound, the stage probes
for the first record at or above a bound that every later candidate's
``klo`` lies at or above: the head's own ``klo``, or the skip bound of a
stage with no candidate. The list end bounds this search, the target is
latched, and a candidate that arrives meanwhile waits for it to end. The
records sought over lie below every later ``klo``, so they enter no history
and set no skip mark. These searches change no result, only the time that a
stage needs to pass records that no candidate can reach.

Stage 1 has a last shortcut, for keys that can give nothing. Every record
of layer 2 between stage 1's newest history record and the record at its
pointer was passed below the ``klo`` of an earlier key. A key whose window
lies wholly between those two records therefore has no record in reach, now
or later: the keys before it can push only records inside their own
windows, and there are none there. It scores nothing, loses nothing and
would retire at once. The layer-1 fetch tests each key it reads against the
two records and does not queue such a key. It then probes layer 1, as a
seek probes a list, for the first key whose window reaches the record at
the pointer, and fetches on from there. Every key passed over lies between
the two records as well.

The decision does not depend on timing. Before its first take a head's
pointer may stand anywhere among the records below ``klo``, depending on how
far the stage skipped while idle, but its first taken record is the first
one at or above ``klo`` from where the previous candidate left the pointer.
After that record the pointer, the count and the walk are the same in any
timing, and ``t`` is an index entry. A seek starts on the walk, which counts
only records taken from there, and it ends on the first record at or above
``lo``, however it is found.

The jump and the seek happen only where a head would otherwise fill its
walk below ``lo``. A jump on fewer records would break this: the records
that the jump passes enter no history, and a later head whose window holds
them is marked by the skip mark and can lose its best record.

Window loss
~~~~~~~~~~~

A head has lost records, in any stage, when any of these holds:

- it retires on the cap, that is with ``WINDOW_CAP`` counted and a record at
  the pointer at or below its window's high edge
- the last record evicted from the history lies at or above its window's low
  edge (``lo`` in stages 2 and 3, ``klo`` in stage 1) when it reaches the
  head
- in stages 2 and 3, its ``lo`` lies below the skip mark when it reaches the
  head

Each stage keeps the ``phi2`` of the last evicted record for the second test.
A candidate whose scoring window is empty has nothing to lose and never
sets the flag.
A candidate that has lost records sets the crossing's window-loss flag,
whether it gives an output or not. The flag sets ``truncated`` on the
crossing's last word, or on its empty word, and counts the crossing in the
engine's ``ENGINE_WINDOW_LOSS`` register. An output of such a candidate also
carries ``truncated`` on its own word, as before.

In stages 2 and 3 the tests and the jump give these occupancies, at which loss
starts:

- Cap. A head loses records when the history records in its scoring window
  and the records from the pointer up to ``hi`` that lie at or above
  ``lo`` number more than 7. When the pointer already stands at ``lo``,
  which is the usual case behind a candidate with a higher ``pe``, this is
  more than 7 records within the 2R + 1 values of ``phi2`` around ``pe``.
- History. Every record from ``lo`` up to the pointer has been pushed, in
  list order, so the last evicted record lies at or above ``lo`` exactly
  when more than 8 records lie between ``lo`` and the pointer.
- Jump and seek. A head walks at most 7 records below ``lo``, a jump
  counting as one, and then seeks ``lo`` and loses nothing of its window.
- Skip mark. A later candidate whose ``lo`` lies below the mark is flagged,
  whether or not a record it needed was jumped or sought over. A seek
  passes the records between the walk and ``lo`` without pushing them, so a
  later head with a lower ``pe`` whose window reaches back into them loses
  them, as after a jump.

The window loss case of the design review (DR-13) has h = 0, a = 8 and
c = 1. The head takes 910, jumps from position 1 to position 8 and scores
1080, so the crossing gives its seed without loss. With seven records below
``lo`` instead of eight (a = 7), the head takes 920, walks the six records
up to 980 and scores 1080, and the crossing gives the same seed. With seven records
from ``b`` up to below ``lo`` instead (``phi2`` 1030 to 1054, ``lo`` at
1065), the head walks them and scores 1080 with a count of one, and with
an eighth it seeks from that record to 1080.

Counting only the scored records, with no limit on the walk, would find
these seeds too, but a head would then walk every record from ``b`` up to
``lo``, which no jump or skip removes. ``make search-bound`` carries two such
crossings: a single late doublet that finds 62 such records in layer 3 and
again in layer 4 (half-widths 200, residual limits 15), and eight late
doublets that each walk seven records below ``lo``, meet an eighth and then
find seven records around ``pe``, in layer 3 for the first four and in layer
4 for the last four (section Reads in sequence).

In stage 1 loss starts at more than 7 records in the key window, or more
than 8 records between ``klo`` and the pointer.

The tests may flag a head that lost nothing: the cap test does not read
past the record it stops on, the history test keeps only the last evicted
record, and the skip mark keeps only the edge. None misses a loss. A best
match is still missed without a flag when ``pe`` lies within R of the key
window's edge and the record lies beyond that edge, because the key window
clips the scoring window. The half-widths must cover the extrapolation for
that reason.

Sizes
~~~~~

``WINDOW_CAP`` is 7 and the history holds 8 records (``HISTORY_DEPTH``).
``QUEUE_DEPTH`` is 8. ``AHEAD_DEPTH`` is 32 in every stage, and
``DECIDE_WIDTH`` is 4.

- The cap sets how far a head may hold its stage. With the latencies of 26
  cycles, N1 + N2 + 2 ``WINDOW_CAP`` + 26 <= 2N + 40 at N = 64 gives
  ``WINDOW_CAP`` <= 7.
- The cap counts the records a head scores, and the walk those it takes
  below ``lo``, each up to ``WINDOW_CAP``. Without a limit on the walk one
  late candidate could pass up to 64 records below ``lo``, which no skip
  can remove (see section Scoring near the extrapolation). With it a head
  walks at most 7, and then seeks.
- The best pick scores a head's records from the history at retirement, so
  the history must hold every record the head scored, at least
  ``WINDOW_CAP``. The pick is a tree of pairs, so we take 8.
- The stages must hold enough of their lists to meet the bound on
  crossings whose reads follow one another (section Reads in sequence).
  With 32 records in every stage the chain found by a random search is
  over the bound, at 181 cycles. With 8 in stage 1 three are, the longest
  at 214, because a full queue can hold stage 1 while stage 2 works and
  stage 1 then reads its list one record a cycle. With 64 in stages 2 and
  3 none is, but the engine synthesizes to 71,826 cells (10,849 um²),
  which no outline within the specification's 22,820 um² holds at 52%.
- Four records a cycle let a head that walks seven records, seeks and
  scores seven take five cycles, and let a stage use the records it has
  read ahead faster than it reads more.

Each history entry is one scoring lane (``phi2``, ``z2``, and in stage 1
the z product). Stage 1 computes the product of each of its four window
records, and the doublet pick keeps a copy of the lanes' ``phi2`` and z,
since the history moves on under it. A slot and a window register hold a
27-bit record. The index cuts ``phi2`` into buckets of 512 values (32
entries) and holds a 6-bit position for each bucket and the 5-bit bucket of
the last record written. The four indexes (layers 3 and 4, two buffers)
hold 788 flops.

Synthesis of the engine with the engine's synthesis script at the commit
that brought 32 records ahead in stage 1, against the same synthesis of the
engine before the look-ahead search (slow corner, before layout):

.. list-table:: Search unit size
   :header-rows: 1

   * - item
     - one record a cycle
     - read ahead
   * - stage 1 flops
     - 1,119
     - 2,099
   * - stage 2 flops
     - 990
     - 1,965
   * - stage 3 flops
     - 1,000
     - 1,975
   * - engine flops
     - 9,534
     - 12,516
   * - engine cells
     - 43,484
     - 62,555
   * - engine cell area (um²)
     - 6,964
     - 9,666

The slots (864 flops in each stage) and the window registers are most of
the new flops. Each slot is written from the list RAM's read data
only, and the four reads from the slots use one 8-to-1 multiplexer per bank
of slots (positions modulo 4) and a rotation, rather than four 32-to-1
multiplexers. The engine outline grows with the cell area (section
Floorplan).

Search time
~~~~~~~~~~~

N1 to N4 are the record counts of the four layers. Stage 1 has all its
candidates from the start. It reads each layer-2 record once, uses up to
four a cycle, and retires at most one layer-1 record a cycle, so it needs
at most N1 + N2 cycles unless its output queue is full, and about the larger
of N1 and N2 when its keys and records interleave.

For stages 2 and 3 the plan relies on the cap, the walk, the skip rule and
reading ahead. A head scores at most ``WINDOW_CAP`` records of its window
and walks at most ``WINDOW_CAP`` below it before it retires or seeks, and
passes records below the key window as an idle stage would skip them. A
stage that waits for its candidates reads up to 32 records of its list in
the meantime and then uses four a cycle, so it catches up with the stage
before it. The argument is that these keep stage 2 in the same sweep of
``phi2`` as stage 1, so that stage 2 ends at most one capped window after
stage 1, and stage 3 at most one after stage 2. With the pipeline latencies
below, the search ends within

   N1 + N2 + 2 ``WINDOW_CAP`` + 26 <= 2N + 40 cycles

at ``QUEUE_DEPTH`` = 8 and ``WINDOW_CAP`` = 7, and the clusterers' drain
adds d <= 6 to this (section Drain at the crossing end). N is the
requirements' count, the hits on the crossing's largest layer. A record
holds at least one hit, so N1 + N2 <= 2N. At N = 64 that is 128 + 14 + 26 = 168 of the 176 cycles of
the rotation, or 174 with the longest drain, and a cap of 8 would give 170
and 176.

.. list-table:: Latencies in the bound (``QUEUE_DEPTH`` = 8)
   :header-rows: 1

   * - part
     - cycles
   * - last lane word at the engine port to the first cycle of the search
       (boundary register, the last hit's join, the first record write,
       buffer closed, ``search_start``), with p <= 2 records left at the
       last word
     - 6
   * - each further record left at the last word (d = p - 2, at most 6)
     - d
   * - first list reads and the first head's bounds
     - 3
   * - stage 1 retirement to a doublet in the stage-2 queue
     - 4
   * - stage-2 queue to the head's window (products, then ``pe`` and bounds)
     - 1
   * - stage 2 retirement to a triplet in the stage-3 queue
     - 4
   * - stage-3 queue to the head's window
     - 1
   * - stage 3 retirement to a result in the seed queue
     - 4
   * - last result accepted to the end of the search
     - 3
   * - total
     - 26 + d

The search unit alone is held to 2N + 34 cycles from its start. A queue
shallower than ``WINDOW_CAP`` can hold the upstream stage while the stage
after it works a capped window. We count the cost of a depth D as follows:

- Only entries short of the cap cost time, m = max(0, ``WINDOW_CAP`` - D)
  on each of the two inner queues. A queue of ``WINDOW_CAP`` entries or
  more never holds the upstream stage behind one capped window.
- Each missing entry costs up to two cycles (one pass and one retirement)
  on each inner queue, so the estimate grows by 4m.

The estimate from the last lane word is then 2N + 40 + 4m + d, with d <= 6.

.. list-table:: Queue depth and the search estimate at N = 64
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - m
     - without drain
     - with the longest drain
   * - 6
     - 1
     - 2N + 44, 172 cycles
     - 2N + 50, 178 cycles
   * - 7 to 16
     - 0
     - 2N + 40, 168 cycles
     - 2N + 46, 174 cycles

Depths 7 to 16 keep the 176-cycle rotation by the estimate, and depth 6
does not once a drain is counted. The requirements expect 2N + 48 at six
entries. By the rule above it is 2N + 44 without a drain, but the drain
takes it past the rotation (DR-18, DR-30). We keep depth 8.

The estimate is not a proof (section Where the argument fails). Every
search of every testbench run is held to 2N + 40 + d by the engine's
assertions, and ``make search-bound`` runs 423 crossings of 64 hits a layer
or close to it: the 400 with random layers 3 and 4 end within 116 cycles of
their last lane word, and every directed one but two within 163. The two
over, at 181 and 190 cycles, were found by searches of the engine against
the model for long searches (section Reads in sequence).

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

The design closes it in every stage. A head takes the records of its
window and retires on the record above it in one cycle, as long as they lie
among the four at the pointer, and the next candidate is the head in the
cycle after. Stage 2 then takes one cycle a doublet in this crossing, and
stage 3 follows a few cycles behind. Stage 1 passes the 48 low records by a
probe search after its first seven. The testbench's ``review`` run passes
this crossing under the engine's bound assertion, and ``make search-bound``
carries it (114 cycles after the last lane word).

What still holds from this:

- Results are not affected, because the window procedure does not depend on
  timing.
- The bound is asserted on every crossing of every testbench run. The
  engine keeps no hit count, so the assertion takes the largest record
  count of the four layers for N. Records never outnumber hits, so the
  asserted bound is never looser than the requirement. The argument above
  is an estimate, not a proof: the smallest margin in ``make search-bound``
  is one cycle.
- No bound is proven. A serial count, in which every cycle some stage uses
  a record, retires a head, probes or waits on a latency, would also have
  to count the probes of every seek and the cycle after each move of a
  pointer, and has not been derived.

Scoring near the extrapolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusterer keeps at most four clusters open, so a list holds at most four
records of one ``phi2`` and the case below is built at a density that the
lanes can carry (DR-22).

Stages 2 and 3 now begin their scoring at ``lo`` rather than at ``klo``, and
the records between the two are passed by the head. The skip rule cannot
pass them for an idle stage, because it knows only the keys still to come,
not their ``pe``. Had the walk below ``lo`` no limit, this crossing would
break the bound:

- layer 1: 64 single hits, two in each of the 32 columns K / 2 - 62 to
  K / 2 in steps of two and far apart in z, so the keys run from K - 124 to
  K, with z values that make only the last one compatible with layer 2
- layer 2: 63 records below K - 124 - ``hw1`` and one at K + 100
- layer 3: 64 records from K - ``hw2`` up to K + ``hw2`` - R - 1, with
  ratio and half-width such that the doublet's ``pe`` is K + ``hw2``

Stage 1 passes the 63 low records, takes the last one and retires its 64
candidates, 128 steps, and its one doublet leaves at the end. Stage 2 has been idle with
its skip bound at most K - ``hw2`` the whole time, since that bound moves
only with the keys, so the doublet's head then
passes all 64 layer-3 records before its window, and the search takes
about 128 + 64 + 26 = 218 cycles against 168. With the walk limited, the
head walks 7 of them and seeks ``lo``, among the records it holds or by at
most 12 probes. Where more than a walk of those records lies below the
bucket edge under ``lo``, the head jumps over them first (see Forward jump
and seek).

The argument is still an estimate. A head walks at most ``WINDOW_CAP``
records of its key window below ``lo`` and scores at most ``WINDOW_CAP``,
and records below ``klo`` are the ones an idle stage would have skipped.
What the windows around ``pe`` add is the one-cycle prepare register in
stages 2 and 3, which is in the latency table, and in each of these stages
the seeks and the windows scored after them. The estimate does not count
these. The bound stays asserted on every crossing of every testbench run.

Reads in sequence
~~~~~~~~~~~~~~~~~

Every stage is a two-pointer merge that walks its list in order. A crossing
can make the stages' work on their lists follow one another: stage 2 can use
no record of a window before the doublet of that window exists, and stage 3
none before the triplet. When each stage also read its list one record a
cycle as its candidates needed it, the reads of the three stages added up,
towards N2 + N3 + N4 = 192 at N = 64, and no change to retirement or
skipping brought the search within 2N + 40. The chain crossing of ``make
search-bound`` shows the order:

- layer 1 has 48 early keys from 100 in steps of 4, eight keys B from 1000
  and eight keys C from 1128, all 16 apart
- layer 2 has one record at each early key with z 4000, which makes no
  doublet, and one at each B and C key
- layer 3 has seven records in the columns around each B key (k - 3 to
  k + 3, z apart) and one at each C key
- layer 4 has one at each B key and seven around each C key

Stage 1 reads the 48 early records before the record of the first B key, so
the first B doublet cannot exist before its 49th read. Stage 2 then needs
the 56 records of the B windows and the record of the first C key before
the first C triplet exists, and stage 3 then needs the 56 records of the C
windows. Read one after another, 50, 58 and 56 reads come to 164, which
with the latencies is past the 162 cycles that the bound leaves after the
search start. The chain with no pass (47 early keys, eight keys B and nine
keys C, the last B window six records) needs 49, 57 and 63, and the key
groups crossing below needs more.

Reading ahead removes the sequence. Stages 2 and 3 read their lists while
they wait, up to 32 records past the pointer, so when the doublets of the B
keys arrive stage 2 already holds most of their windows, and stage 3 holds
most of the C windows when their triplets arrive. A head then uses up to
four held records a cycle, so a stage catches up with its reading. What is
left in sequence is the part of each window beyond the 32 records held,
read one a cycle. Stage 1 has its candidates from the start and reads its
list as it uses it.

The crossings of ``make search-bound`` whose reads follow one another, with
their search end after the last lane word (bound 168 unless given, at the
commit that brought 32 records ahead in stage 1):

.. list-table:: Crossings with the reads in sequence
   :header-rows: 1

   * - crossing
     - what follows what
     - cycles
   * - chain, chain with no pass
     - as above
     - 130, 135
   * - chain with seeks, and with no pass
     - the chains shifted up 32 columns, with eight records below ``lo`` in
       front of the first window of layers 3 and 4, so that B0 and C0 walk
       seven, seek and score
     - 133, 138
   * - late keys
     - eight keys with full layer-2 windows and no doublet, 48 keys with
       nothing near them, eight late keys with seven layer-3 records each
     - 125
   * - gap, then a seek in each stage
     - stage 1 passes 63 records and retires 63 empty keys before its one
       doublet, which walks seven of 57 records below ``lo``, seeks and
       scores seven in stage 2 and again in stage 3
     - 106
   * - seek after seek
     - 48 early keys, then eight late doublets: four walk, seek and score
       seven records in stage 2, and the four after them in stage 3
     - 142
   * - key groups, then seek after seek
     - 14 groups of four keys 2 apart, each group with one layer-2 record at
       its first key (no doublet) and three more 17 to 21 columns on, so
       that stage 1 retires most keys alone and reads every layer-2 record,
       then the eight late doublets of seek after seek
     - 163
   * - late heads behind stage 1's passes
     - stage 1 passes 63 records and retires 60 empty keys before four late
       keys, each of which walks, seeks and scores in stage 2, and the one
       triplet walks seven of 57 records below ``lo`` in stage 3
     - 126
   * - late tail, stage-3 half-width 100 and 30
     - stage 1 reads 56 layer-2 records for eight keys without a doublet and
       52 empty keys follow; four late keys then need all 64 layer-3 records
       in stage 2, and the one triplet walks and seeks in layer 4
     - 152, 137
   * - found crossing, stage 2 holding stage 1 (bound 166)
     - wide key windows whose heads walk and seek in stage 2 while the full
       queue holds stage 1
     - 163
   * - found crossing, stages in turn
     - stage 1 reads its whole list for one wide key, then the late doublets
       need most of layer 3 and their triplets most of layer 4
     - 181
   * - climbed crossing
     - 64 hits a layer, key windows of 425, 457 and 926 in ``phi2``: stage 1
       retires its keys while its full queue waits on stage 2, whose heads
       walk and seek, and the one triplet then passes and seeks through
       layer 4
     - 190

The last two, and a third that stays within its bound, were found by a
random search of the engine alone against the model for long searches, and
cut down while they stayed over the bound on an earlier form of this
design. In the last, stage 1 cannot finish before it has read its 64
records, and stages 2 and 3 each hold only the first 32 of the records that
their heads need when the candidates arrive, so each reads about 30 more one
a cycle, in turn. That crossing misses the bound by 13 cycles. Holding every record of layers 3 and 4 (64 in stages 2 and 3)
brings it to 134 cycles, but the engine then does not fit the
specification's outline at 52% (section Sizes).

What is still paid one cycle at a time is a head, which retires at most one
a cycle, a record read, and a probe. A crossing that needs more than 32
records of one list read after the last candidates of the stage before
arrive, and 64 records of stage 1 before them, can exceed the bound, and so
can wide key windows in every stage, where the stages wait on one another's
queues. A hill climb of search time on the engine alone (about 3 million
crossings of at most 64 hits a layer, against the model, with no word that
differs) reached 224 cycles on the climbed crossing with its lanes skewed,
and was still rising when stopped. We have no proof of any bound. Each
search of every testbench run is held to 2N + 40 + d by the engine's
assertions, and ``make search-worst`` holds every crossing of ``make
search-bound`` to 224 cycles.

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

- L\ :sub:`j` <= t0 + 22j + 63 + Λ + 8, for at most 64 words a lane. The 8
  cycles are the registers from the pins to the engine port: the four input
  stages, the FIFO, the dispatch register and two broadcast stages.
- S\ :sub:`j` <= max(L\ :sub:`j`, S\ :sub:`j-8`) + 174, from the search
  bound with the longest clusterer drain (168 + 6). By induction over ``j``
  this gives S\ :sub:`j` <= t0 + 22j + Λ + 245, because the same bound for
  the engine's previous search lies 176 cycles earlier and 174 is less than
  176.
- The distributor sees the buffer free two cycles after that, through the
  channel register and its own copy of ``load_ready``, at
  t0 + 22(k - 16) + Λ + 247 = t0 + 22k + Λ - 105.
- The first word of crossing ``k`` enters its FIFO no earlier than
  t0 + 22k + 4, so it waits at most W = Λ - 109 cycles.

Every later word of the lane waits at most W cycles in the same way, and
words enter at most one a cycle and leave one a cycle once free. A word
therefore leaves within W + 1 cycles of entering, and the FIFO never holds
more than W + 1 words. With 32 words no word is lost while W <= 31, that is
while Λ <= 140 cycles. Each further FIFO word buys one cycle and each cycle
of search time costs one. Without the drain the bound is 146 cycles. The drain takes all six cycles that were kept for
broadcast stages that the top's layout may still add.

The chain rests on every search meeting 2N + 40 + d, and the design does
not (section Reads in sequence, DR-29). Let the search of crossing ``j``
alone take T cycles from its last lane word, T over 174, with the engine's
other searches within 174. Then S\ :sub:`j` <= t0 + 22j + Λ + 71 + T, and the
same steps give W = Λ + T - 283 and a bound of Λ <= 314 - T. The searches
after it on that engine each end two cycles closer to their own bound, so
the first crossing that waits for its buffer waits longest. ``make
search-worst`` holds every crossing of the search-bound check to T = 224
cycles, the longest search known, which gives a bound of 90 cycles. Searches
over 176 cycles that follow one another on the same engine break the
induction, and the link may send such crossings to one engine in a row, so
with the searches of this revision the chain guarantees no lateness at all.
The Spoleto-TSU integration notes require 140 cycles, the bound with every
search within 2N + 40 + d.

The crossing-number queue holds 40 numbers. Numbers leave under the same rule
as the words, so within the lateness bound a full FIFO of 32 one-word
crossings is the most that can wait. The other 8 entries allow
``crossing_valid`` of crossing k as early as the first word of crossing
k - 8 on every lane.

Beyond the bound, whole crossings are dropped as the Spoleto-TSU interface
describes in its section Throughput and overflow. Framing and numbering are
kept, every dropped crossing returns one flagged word, and the drops are
counted per lane and per engine.

Seed output
~~~~~~~~~~~

Every merge node passes one word a cycle. When both of its skid buffers hold
a word it passes the word of the earlier crossing, and when only one buffer
holds a word it passes that one. Earlier means the earlier crossing index
(counted from the core reset), which every word carries inside the block as
a 9-bit crossing tag beside its 80 bits (section Crossing tag below). The
node never reads the ``crossing`` field, so the order of service is the same
for any numbering of the link. In simulation every node asserts that it
never passes a word while the other head carries an earlier tag.

The rule holds per node, between its two head words. A node that holds a
word on one side only passes it, and every word that the node passes later
queues behind it in the parent's skid buffer, whatever its crossing. A word
of a later crossing therefore stays ahead of an earlier crossing's word that
reached the node after it, and can reach the pins first (DR-26). The order
at the seed port is left free (the Spoleto-TSU interface, section Seed
output).

All words of a crossing come from one engine, which sends its crossings one
after another, and no skid buffer reorders, so each crossing keeps its own
word order and ends with its ``last`` word. The words of different crossings
still interleave at ``seed_data``, because a later crossing's word passes
whenever no earlier one waits at the same node. A word takes 4 cycles from
the engine's seed port to the pins when nothing is ahead of it.

The output keeps pace for this reason:

- A crossing gives at most as many words as it has layer-1 lane words. Each
  layer-1 record gives at most one seed and holds at least one hit, and a
  crossing without seeds gives one word but has at least one word on every
  lane.
- Lane 0 carries one word a cycle. Within the lateness bound the first word
  of crossing ``k`` arrives no earlier than t0 + 22k, and that of crossing
  ``k + n`` no later than t0 + 22(k + n) + Λ. Crossings ``k`` to ``k + n - 1``
  therefore have at most 22n + Λ layer-1 words, and as many output words at
  most.
- The output carries one word a cycle while ``seed_ready`` is high, and no
  node idles while one of its inputs holds a word and its parent has room.
  The output is idle only when no word waits in the tree.

Over any run of n crossings the output thus has 22n cycles for at most
22n + Λ words. It can fall behind only as far as the lanes themselves can,
and a backlog does not grow from one rotation to the next. These points
hold for any order of service that passes a word whenever one waits.

Order of service
""""""""""""""""

The order decides how long each crossing holds its engine. We first took
the children in turn, word by word. With one 64-track crossing in eight and
15 tracks in the others, the 64 + 7 x 15 = 169 words of a period fit its 176
output cycles, but the large crossing's seeds then leave only in the cycles
that the seven small crossings leave free. That crossing closed about 232
cycles after its last lane word, so its engine was never idle and the
throughput figure read 22.00 against 22 in run r13 (DR-12).

Passing the earlier crossing first gives the large crossing ``k`` the
output whenever it has a word, because the small crossings that compete
with it are later. The earlier small crossings ``k - 7`` to ``k - 1`` have
closed before its first seed. Crossing ``k - 1`` is announced 22 cycles before ``k``, its 15 seeds
come about 2 x 15 + 26 cycles after its 15 lane words, and the first seed
of ``k`` comes only after its own 64 lane words and the search latency.
On this pattern the search of ``k`` therefore never waits on a full seed
queue, and the crossing closes 4 cycles after its search ends. Its engine is busy for

- at most 2N + 40 + d + 4 cycles by the search bound, 172 of its 176 at
  N = 64 without a drain and 178 with the longest (d = 6), which give
  figures of at most 21.5 and 22.25
- about N1 + N2 + 26 + 4 = 158 cycles for clean tracks, where stage 1 takes
  one step a record and the extension stages follow within their
  latencies, which gives about 19.75

With the longest drain the bound no longer shows that the output keeps
pace, because 178 cycles exceed the rotation. The figure in section Open
items is measured.

The small crossings take the cycles that the large one leaves free. Its
search makes a seed about every second cycle, so each small crossing of
15 words closes within a few tens of cycles of its search, far inside its
engine's 176 cycles, and the busiest engine remains the one with the large
crossing. The completion slope stays at 22, the link's rate.

The decision is registered. Each node forms it for the three outcomes of a
cycle (no pop, a pop of either child) from the tags of its skid heads, the
tags behind them and an arriving tag, and the pop only picks one result. The select
that drives the parent's skid buffer across the channel therefore still
comes from flops, and ``seed_ready`` reaches only the last multiplexer. The
subtraction stays on the path of a word that arrives into an empty skid
buffer, which ends at the decision flop of the parent. Global placement of
the top at commit 4509c7c times the worst merge-tree path, from the pair
node (2,6) into the decision flop of its parent, at +98 ps at the slow
corner, against +265 ps for the worst merge-tree path of the round-robin
tree, which ran from ``seed_ready`` into the root. With the crossing tag
each node keeps one decision flop, formed from the sign of a 9-bit
difference. Global placement of the top at commit 549c769 times the worst
merge-tree path, from the skid buffer of the even node into the root's
decision flop, at +144.9 ps, and the top's worst path at +99.6 ps (a
distributor path, +77.2 ps before the tag).

A word waits only for words of earlier crossings and for the few words
that were ahead of it in a skid buffer. An engine whose crossing is the
earliest waiting one has its words passed at every node, so its search waits
on a full seed queue only while the fitter holds ``seed_ready`` low or
earlier words are still on their way. A later crossing waits longer than
under turns, but within the lateness bound the words of all earlier
crossings are at most 22n + Λ as above, so the wait is bounded by the
backlog. Such a
wait keeps the crossing's list buffer busy and takes from the lateness
margin like a wait of the fitter. It depends on the other crossings and on
``seed_ready``, not on the crossing itself, so the search bound still leaves
out the cycles in which stage 3 waits on a full seed queue.

Other patterns within the lateness bound do make a search wait on its seed
queue with ``seed_ready`` high. With three 64-hit crossings and six of one
hit in every nine (22 hits a crossing on average, lateness 126 cycles) the
later large crossings wait behind the earlier one's seeds (DR-24). The
lateness chain counts no such wait, so every cycle of it comes out of the
margin between the bound derived there and the lateness that the
integration notes require, and there is none (section Lane lateness and
overflow).

Crossing tag
""""""""""""

Inside the block every seed word carries a 9-bit tag from the engine's seed
port to the root, where it is dropped. The tag is the word's crossing index
modulo 512. It is formed where the engine's word enters its pair node, from
a counter per engine that the core reset clears.

.. list-table:: Crossing tag (9 bits)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 2:0
     - engine
     - the engine that sent the word
   * - 8:3
     - closed
     - closing words (``last`` set) that this engine has sent into the tree
       since the core reset, modulo 64

The tag equals the index for these reasons:

- The distributor hands crossing ``k`` to engine ``k mod 8``, so the j-th
  crossing of engine ``e`` after a core reset has index 8j + e.
- Every crossing handed to an engine gives at least one word and exactly one
  closing word, its last (the last seed, the empty word or the dropped
  word). A crossing whose number was lost is still handed to its engine and
  gives its dropped word.
- An engine sends its crossings' words in crossing order. Before the first
  word of its j-th crossing exactly j closing words have left it, and none
  of that crossing's words but the last is a closing word.
- A core reset clears the counters and the skid buffers together. The
  engines enter and leave their own reset three cycles after the top's
  logic, so words that they send in the first three cycles of the top's
  reset are lost with the skid buffers, and they send nothing in the three
  cycles after the top is released. The first word counted after a reset
  is a word of crossing ``e`` on engine ``e``, with tag ``e``.

A node takes tag ``a`` as earlier than tag ``b`` when (b - a) mod 512 lies
from 1 to 255. It passes B's word when B's tag is earlier and A's word
otherwise. This is the order of the crossing indices whenever the two words
lie fewer than 256 crossings apart, and that always holds:

- Let ``k`` be the earliest crossing with a word still between its engine's
  search and the pins. Its engine holds at most 20 words there (section
  Output bounds), so at most 19 stand behind that word, each closing a
  different crossing at worst, up to ``k + 152``. The engine may also be
  searching ``k + 160`` and holding ``k + 168`` in its other list buffer.
- A dropped crossing keeps its list buffer until its one word is pushed, so
  it counts like any other. The buffer that ``k + 176`` needs is therefore
  not free, and since every lane is in crossing order no crossing after
  ``k + 175`` has reached any engine.
- Every word in the engines' seed paths and the tree thus belongs to one of
  176 consecutive crossings, 8 x (``QUEUE_DEPTH`` + 14) at other depths and
  240 at depth 16. A core reset empties the tree, so the argument starts
  afresh.

Eight bits would cover only 128 crossings, which is why the tag has nine.
Different engines never carry the same tag, and two tags in the tree are
never 256 apart, so no tie can occur and a node keeps no turn flag. The
order is exact for any numbering of the link (counting down, repeated or in
steps), any lateness and any hold of ``seed_ready``. The seed port does not
carry the tag, and the fitter still assembles crossings by the ``crossing``
field.

No word is lost, duplicated or reordered within its crossing under any
order, because the comparison only chooses which skid buffer pops. No input
is held for good either, because an earlier crossing always ends with its
closing word and the later one then passes.

Output bounds
"""""""""""""

Between its search and the pins an engine holds at most 20 words: 8 in its
seed queue, the held result, 3 in the skid buffer of its pair node, 3 in that
of the next node, 4 in the root's and 1 in the output register. This sets
what the fitter may count on:

- At most eight crossings are open on the output at once (first word sent,
  ``last`` word not yet), one per engine, because each engine's words leave
  in its own crossing order.
- While crossing ``k`` is open, at most 19 words of its engine stand behind
  its ``last`` word, each of a different crossing at worst, so the engine has
  searched no crossing after ``k + 152`` and may be searching ``k + 160`` and
  holding ``k + 168``. The buffer for ``k + 176`` is not free, and the lanes
  are in crossing order, so no crossing after ``k + 175`` reaches any engine.
  Open crossings therefore lie within 176 consecutive crossings, 8 x
  (``QUEUE_DEPTH`` + 14) at other depths and at most 240 at depth 16. Their
  8-bit numbers never coincide while the link numbers crossings
  consecutively.
- Once its search has ended, a crossing's ``last`` word has at most 19 words
  of its engine ahead of it, and every other word that passes before it is
  of an earlier crossing or was ahead of it in a skid buffer. Up to 175 later crossings can
  still close before it, for example while the fitter holds the output.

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
  after the engine's reset has ended. The engines also hold
  ``load_ready`` low in every cycle of their own reset and raise it in the
  first cycle after, so that this does not rest on a count of pipeline
  stages.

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

The fabric side sees the end of the core reset over the same path as its
start, the first two rows of the table, where the second row ends at the
register that holds ``STATUS`` bit 0. With the crossing to ``fabric_clk``,
bounded at one ``clk`` period, that is 4.5 + 1.1 + 12 = 17.7 ns for either
edge, and the interface gives 20 ns. A metastable first sample adds no
period, because it occurs only when the level changes close to that edge.
After the pin rises the bit also waits for the bridge to be idle, which it
is by 20.5 ns after the pin falls (the first three rows), well within the
least pulse.

Fabric reset
~~~~~~~~~~~~

A fabric reset drops the request at once. An access that the core side has
already taken completes there and its answer is discarded. The fabric side
must stay in reset until that access has finished and its acknowledge has
passed the fabric synchronizer. Otherwise a new request could meet the old
acknowledge and take the old answer. Waiting for the acknowledge to be low is
not enough on its own, because an access under way may not have raised it
yet.

A master in reset drives only ``htrans`` IDLE, so ``hwdata`` sampled after
``fabric_rst_n`` falls means nothing. The slave captures a core write's
data once and raises the request only four ``fabric_clk`` edges later. A
reset pin that fell before the capture has passed the three-flop
synchronizer by then, at the fourth edge at the latest, and the
synchronized reset clears the slave in the same edge, so such data never
reaches the core. This adds four ``fabric_clk`` cycles to every core write.
Reads carry no data and are requested at once.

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

Search decision
~~~~~~~~~~~~~~~

Each stage's decision is a one-cycle loop: from the window registers, the
head's registered bounds and counts, through the compares of the four window
records with ``klo``, ``lo`` and ``hi``, the count and walk chain over the
four, to the number of records used, which moves the pointer, loads the
window registers and shifts the history. Every input of the loop is a
register, so the list RAM is off it: the RAM's read address is the next
position in sequence, formed from registers, and its read data only fills a
slot. The head's seek adds the slots' compares with ``lo`` and the edge
search over the slots, which move the pointer in the same cycle.

The probe search keeps a loop through the RAM: the read data of a probe is
compared with the target, and the compare selects one of two next addresses
formed from registers, in one cycle. That is the budget below, which starts
and ends at the clock pin of the same macro, so clock skew does not enter
it.

.. list-table:: Probe loop budget at the slow corner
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
730 ps, or 695 ps of logic and wire at library delay.

These are kept off both loops:

- the z0 product, the extrapolation products and every z check, which are
  pipelined behind the pointer
- history scoring and the best-record select
- the window bounds, the jump target, the seek bound and the skip bound,
  computed into registers a cycle ahead
- queue and head control, which only loads registers that the decision
  reads

After placement of the engine at the commit that brought the look-ahead
search, the worst paths run from the stage-3 queue's read index into the
prepare register (+15.1 ps) and from the head's ``lo`` through the slot
compares to the read position (+21.3 ps).

Size
----

The figures below are estimates until the first synthesis, whose column is
filled from that run. We count 0.3645 um² for each flop (``SDFHx1`` in the
kit LEF, since every flop becomes a scan flop) and 0.088 um² for every
other instance, about one ``NAND2x1``.

The engine is synthesized flat, so only the units' flops and the totals
can be told apart in the netlist. The extension window of DR-13 added 576
flops and 1,608 other cells. The last column comes from ``make
synth-engine`` at this revision, with the order-free clusterers and the
threshold kept per crossing. The clusterer's cells come from a synthesis of
one clusterer alone (section Clusterer, Sizes).

.. list-table:: Engine budget
   :header-rows: 1

   * - unit
     - flops
     - instances
     - cell area (um²)
     - synthesized at this revision
   * - lane input and clusterers
     - 500
     - 1,800
     - 300
     - 2,096 flops, 1,948 of them in the clusterers, and about 13,000
       cells in four clusterers synthesized alone
   * - list RAM wrappers
     - 100
     - 600
     - 80
     - 796 flops, nearly all in the jump indexes
   * - three search stages, eight-entry histories
     - 1,700
     - 10,500
     - 1,390
     - 919, 930 and 940 flops
   * - queues at depth 8, with the prefetch, result and seed queues
     - 1,900
     - 4,200
     - 900
     - 2,249 flops
   * - configuration, control, status
     - 1,600
     - 4,400
     - 830
     - 1,284 flops
   * - clock tree, hold and repair buffers
     - 
     - 5,000
     - 440
     - not split
   * - total, with eight macros
     - 5,800
     - 26,500
     - 3,930
     - 9,214 flops, 41,683 cells, 6,728 um²

.. list-table:: Top budget
   :header-rows: 1

   * - unit
     - planned flops
     - planned instances
     - synthesized flops
     - synthesized cells
   * - lane FIFOs and crossing queue, two halves
     - 4,550
     - 9,400
     - 5,517
     - 20,282
   * - input pipeline
     - 
     - 
     - 551
     - 1,102
   * - broadcast repeaters
     - 700
     - 1,200
     - 988
     - 2,210
   * - merge tree, seven nodes with skid buffers
     - 1,200
     - 2,600
     - 3,764
     - 13,923
   * - AHB slave, bridge, configuration master, resets
     - 450
     - 1,300
     - 241
     - 807
   * - top-level glue
     - 
     - 
     - 
     - 44
   * - clock tree and repair buffers
     - 
     - 2,000
     - 
     - 
   * - total
     - 6,900
     - 16,500
     - 11,061
     - 38,368

The top synthesizes to 36,639 cells with the in-order tree (run r06) and to
36,280 with the round-robin tree, flat and without the engines. The split by
unit comes from a synthesis of the round-robin revision with each unit kept
as its own module, which adds 4.7% at the module borders (38,368 cells). The
in-order tree gave 13,904 cells in the same split, so the change of
arbitration moves the tree by 19 cells and the flat total by less than the
spread between synthesis runs.

Oldest-first merging adds 14 decision flops and, in each node, three 8-bit
subtractions and the head multiplexers that feed them. The flat synthesis of
the top grows from 35,424 to 37,263 standard cells (5.2%), with 11,075
registers where it had 11,061. The crossing tag adds 9 bits to each of the
44 skid words and a 6-bit counter per engine, and removes the tie test and
one decision flop and the turn flag of every node. The top then
synthesizes to 37,700 cells (37,692 standard cells) with 11,505 registers,
at commit 549c769.

The skid buffers and the lane FIFOs are most of the top. Both are flop arrays
with a write-enable mux, an inverter on the flop output and an AND-OR read,
about 3.8 cells a stored bit. The merge tree holds 44 skid words of 80 bits
(two of three in each of six nodes and two of four at the root) and the
80-bit output register, 3,600 flops, and 164 flops of pointers, counts,
credits and turn flags. The skid depth comes from the two-cycle ready loop
between nodes and does not depend on the arbitration. The lanes hold four
FIFOs of 32 words of 33 bits (4,224 flops) and the number queue 40 entries of
9 bits (360), and per-lane counters make most of the rest. The plan counted
the tree at 1,200 flops because it took one skid word per input, and the
lanes without their counters.

``make synth-engine`` and ``make synth-top`` at this revision give 41,683
and 37,700 cells, the same as above. The whole design then comes to
8 x 41,683 + 37,700 = 371,164 cells with the 64 macros, before placement,
the clock trees and repair, against about 224,000 placed instances in the
requirements. Placement adds about 3,900 instances to each engine (section
Clusterer, Sizes). The engine is 57% over its budget of 26,500, and the
order-free clusterers alone add 10,341 cells. ``QUEUE_DEPTH`` stays at 8
for the search bound (section Search time), so it no longer serves to
size the engine.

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
and 2:1. At run r05 that gave 138.7 by 69.4 um (140.9 by 71.6 um die) and
54.8% by the utilization measure, which leaves the RAM stacks and their
halos out of the area and counts the cells of the final layout. The
floorplan now sizes the free core in the same way, for the synthesized cell
area grown by the 6.4% that r05 added from synthesis to the final layout.
With DR-13's index that gives a 154.8 by 77.5 um core (156.9 by 79.7 um die,
12,499 um²) and 51.7% in run r14 (147.4 by 73.7 um and 51.9% without it, in
run r08). The order-free clusterer of DR-14 brings the netlist to 41,683
cells and 6,797.3 um² with the scan twins (with the per-crossing threshold
of DR-34), which gives a 174.258 by 87.21 um core and a 176.418 by 89.37 um
die (15,766 um², 1.97:1). The release run r21 reads 51.5% on its final
database (45,521 standard cells on 7,171.5 of 13,922.6 um²). The sign-off
counts the taps and the RAMs as well, over the whole core, and reads 52.2%
on the same layout in release run r25. The look-ahead search brings the netlist to 62,555 cells, 9,976.5 um² with
the scan twins. Sized for 52% by the sign-off's measure, with the growth of
release 1.3 over the synthesized cell area (8.2%, taps included), it gives
a 207.036 by 103.68 um core and a 209.196 by 105.84 um die (22,141 um²,
1.98:1), inside the specification's limit of 22,820 um². The frozen pins keep their x and move to
the north edge of the outline. The RAMs of a stack stand 4.8 um apart (a 10.8 um pitch, 38.4 um a stack),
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
We first drew it with 130 by 65 um engines and 12 um channels, a 414 by 237
um box in which the lower and middle rows both faced the spine. In global
routing of run r06 those six engines overflowed the spine, so the lower row
is now mirrored to face a strip of its own along the south edge, and only
the middle row faces the spine. With the engines of run r05 (140.886 by
71.55 um) the grid is built as follows:

- Columns stand 152.496 um apart, the engine width and 12 um snapped down to
  the engine pin grid of 0.432 um, so the vertical channels are 11.61 um.
  The width is 3 x 140.886 + 2 x 11.61 = 445.878 um.
- The strips, the spine and the gap are whole rows of 0.27 um: a 21.6 um
  south strip, an 11.88 um spine, a 4.05 um gap and a 25.92 um top strip.
  The height is 21.6 + 3 x 71.55 + 11.88 + 4.05 + 25.92 = 278.1 um.
- The notch was the left column with its channel (152.496 um, 34% of the
  width) by the gap, the upper row and the top strip (101.52 um, 37% of the
  height).

The notch first took the left column with its channel, so that its inner
corner was the middle engine's top-left corner. The left channel then met the
gap and the top strip only at that corner, and every net between the channel
and the strip crossed both engine rows on M7 with no place for a repeater.
With DR-13's larger engine two such nets broke the slew limit at sign-off
(363 and 326 ps against 320 ps, run r15), and buffers in the gap did not
route (run r16). The notch now ends at the left column's east edge, so the
left channel runs on along its inner edge to the top strip, and the nets
between the two halves of the distributor and the two engine bands stay in
channels. The notch gives up 11.988 um of its width for this. With DR-14's
engine (176.418 by 89.37 um, columns 188.352 um apart) the box is 553.122 by
331.56 um and the notch 176.418 by 119.34 um, so the notch takes 31.9% of
the box's width and 36.0% of its height, against about 35% and 40% in the
requirements. The engine grid alone leaves the notch short, so two margins
that hold no cells make up the difference (DR-36).

- A west strip under the notch, along the lower band's west edge. With the
  engine width W, the column pitch P and the strip width s, the notch takes
  (s + W) / (s + 2P + W) of the width, so 35% needs
  s = (0.35 (2P + W) - W) / 0.65 = 26.42 um, which the engine pin grid of
  0.432 um rounds up to 26.784 um.
- A north margin above the top strip, to the right of the notch. The notch's
  height is the gap, the upper row, the top strip and the margin m, 119.34 um
  + m against 331.56 um + m for the box, so 40% needs m = 22.14 um, 82 rows.

With that engine the box was 579.906 by 353.7 um. With the look-ahead
search's engine (209.196 by 105.84 um, columns 221.184 um apart and
vertical channels of 11.988 um) the same rule gives a 29.376 um west strip
and a 27.81 um north margin, a 680.94 by 408.78 um box (278,355 um², within
the specification's 285,900) and a 238.572 by 163.62 um notch, 35.0% of the
width and 40.0% of the height, and the die is 239,320 um². The
geometry script derives both margins from the two shares in the settings,
and removes the rows in them, so that the placer keeps every cell where it
stood without them. The pins on the left edge stay at the height of the
spine, and their wires cross the west strip.

The margins hold no cells because each trial that placed cells in a west
strip overflowed (commit 6bfec73 holds the last of them). We placed and
globally routed three such variants, with the 26.352 um strip (34.99%) and
the AHB slave, the reset synchronizers and the crossing-number port stage
held in the strip, and routed none of them further:

.. list-table:: West strip trials, global routing of the top
   :header-rows: 1

   * - variant
     - notch share, width and height
     - worst setup slack after placement (ps)
     - overflow (tracks)
     - tightest place
   * - no strip (layout of 88424e3)
     - 31.9%, 36.0%
     - +141.5
     - 483
     - the spine at the left channel's foot (122%)
   * - strip with a 48.06 um top strip, the AHB slave, the configuration
       master, both reset synchronizers and the crossing-number port stage
       held in the strip
     - 35.0%, 40.0%
     - +97.1
     - 7,048
     - the strip's mouth into the spine (144%), and the left channel
       beside engine 4
   * - the same with the 25.92 um top strip
     - 35.0%, 36.0%
     - +145.0
     - 2,121
     - the strip's mouth into the spine (135%)
   * - the same with the configuration master free and the lane 0 and 1
       port buffers held in the spine (layout of 7436430)
     - 35.0%, 36.0%
     - +90.7
     - 1,559
     - the spine at the left channel's foot (123%)
   * - no strip, the lane 0 and 1 port buffers held in the spine (layout
       of de3e02f)
     - 31.9%, 36.0%
     - +141.5
     - 57
     - the spine at the lane 0 and 1 port stage (104%)
   * - the same, layout of run r22 (final global route)
     - 31.9%, 36.0%
     - +93.6
     - 167
     - 
   * - empty west strip and north margin (run r23, final global route)
     - 35.0%, 40.0%
     - +170.1
     - 35
     - 

- The taller top strip drew 872 registers of the lanes 0 and 1 half and
  most of the odd merge node up out of the lower band, so that their wires
  ran along the left channel beside engine 4.
- With the configuration master in the strip, its bus to the engines and
  the count reads from the distributor entered the spine at the strip's
  east edge, where nothing else leaves the strip.
- With only the register bridge crossing there, the overflow moved back to
  the foot of the left channel.
- With the margins empty, the distributor is placed as without them, and the
  spine gains the strip's tracks at its west end. The slack after placement
  varies by tens of picoseconds between layouts with no clear cause, so it
  does not decide.

The notch's lower edge lies on the left column's middle engine. Lanes 0
and 1 keep to it, beside the corner, as M7 pins on tracks clear of the
engine's M7 straps. Their wires cross that engine on M7 to the spine, where
their port stage is held, next to the foot of the left channel. Their port
buffers are held there too. Left to themselves, they stood at the free
sites nearest the pins, beside the notch's corner above the engine, so each
lane wire crossed the engine twice and ``lane0_data[9]`` reached 553 ps of
slew at sign-off against 320 ps (layout of 88424e3). With the buffers held
in the spine (layout of de3e02f) the sign-off's slack and electrical checks
pass, with a worst slew of 287 ps, setup +156.1 ps at SS and hold +9.6 ps at
FF, and global routing ends with 57 tracks of overflow instead of 483.
Lanes 2 and 3 stay on the inner edge beside the top strip.

The table gives the regions as built in run r23. The units named are where
most of their registers were placed in the layout of 88424e3, whose engine
was 0.27 um narrower.

.. list-table:: Top regions (origin at the bottom-left corner, um)
   :header-rows: 1

   * - region
     - x
     - y
     - holds
   * - west strip
     - 0 to 29.376
     - 0 to 245.16
     - no rows, the wires of the left-edge pins
   * - south strip
     - 29.376 to 680.94
     - 0 to 21.6
     - the merge nodes of the lower band with the root beside the trunk's
       mouth, the lanes 0 and 1 half, the crossing-number queue and part of
       the broadcast repeaters
   * - lower row, mirrored, pins south
     - 29.376 to 680.94, three engines
     - 21.6 to 127.44
     - engines 0, 2 and 1
   * - spine
     - 29.376 to 680.94
     - 127.44 to 139.32
     - the AHB slave, the configuration master and the resets in its west
       half, most of the broadcast repeaters, the odd merge node, and the
       lane 0 and 1 port stage beside the left channel (16 um west of it)
   * - middle row, mirrored, pins south
     - 29.376 to 680.94, three engines
     - 139.32 to 245.16
     - engines 4, 6 and 5
   * - gap
     - 250.56 to 680.94
     - 245.16 to 249.21
     - no rows
   * - upper row, R0, pins north
     - 250.56 to 680.94, two engines
     - 249.21 to 355.05
     - engines 3 and 7
   * - top strip
     - 238.572 to 680.94
     - 355.05 to 380.97
     - the lanes 2 and 3 half with its input pipeline and the upper pair's
       merge node
   * - north margin
     - 238.572 to 680.94
     - 380.97 to 408.78
     - no rows
   * - left vertical channel
     - 238.572 to 250.56
     - 21.6 to 355.05
     - part of the lanes 0 and 1 half and of its input pipeline, and the
       wires between the two halves and between the distributor and the
       upper row
   * - trunk
     - 459.756 to 471.744
     - 21.6 to 355.05
     - repeaters between the strips, with the seed pins at its mouth
   * - notch (link receiver)
     - 0 to 238.572
     - 245.16 to 408.78
     - blocked for placement, and on every routing layer from 0.2 um inside
       its edges

- Lanes 0 and 1 enter on the notch's lower edge within 16 um of its corner,
  on M7 across the left column's middle engine. Lanes 2 and 3 enter on the
  notch's inner edge at the top strip. Each half of the distributor sits
  where its lanes enter, and the left channel joins them.
- The merge pairs (0,4), (2,6), (1,5) and (3,7) sit in the left, middle
  and right columns (lower and middle rows) and in the upper row.
- Seeds leave the bottom edge at the mouth of the trunk, below the root.
- AHB, the crossing number and the clocks enter on the left edge at the
  height of the spine, and cross the west strip to it.
- The middle and upper rows stand back to back and have no pins on the
  facing edges. The 4 um gap keeps their halos apart.
- The top routes up to M7 and crosses engines only vertically on M7. Every
  wire longer than about 250 um gets a register stage, so the far engines
  add latency rather than setting the period.

The top strip holds about 1,100 um² of cells (the lanes 2 and 3 half, the
upper pair's node and its repeaters) in 7,070 um², about 16% (run r06; the
strip is 9,742 um² with DR-14's engine, and the die 176,364 um²). The spine is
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

A core register access takes at most 14 ``fabric_clk`` wait states, and the
interface allows 16. We count from the first cycle of the data phase:

- The slave decodes the access and enters its core state, and raises the
  request of a read at the second edge. A write's request follows four
  edges after its data capture, at the sixth (section Fabric reset).
  Behind another core access it waits one more
  edge, because the previous acknowledge can reach the fabric synchronizer
  low as late as 5.7 ns after the request falls (two crossings and three
  ``clk`` periods).
- The request crosses within one ``clk`` period and is sampled within one
  more. The second flop, the accept edge and the configuration master's
  fixed read capture take 10 ``clk`` cycles to the acknowledge, and the
  acknowledge crosses within one more period. That is 13 ``clk`` cycles
  (14.7 ns), less than four ``fabric_clk`` periods.
- The fabric synchronizer samples the acknowledge within four edges of the
  request, its second flop follows, and at the next edge the slave leaves
  its core state and completes in the cycle after.

That gives 8 wait states for a read and 12 for a write, or one more behind
another core access. An access presented in the first cycle after
``fabric_rst_n`` rises is held up to two cycles more until the synchronized
fabric reset ends. No core access is then under way, so it takes at most
14.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop becomes a scan flop (``SDFH``, which has only an inverted output,
so the chains invert). Flops are swapped after the floorplan and stitched by
location after global placement. The RTL has no scan logic beyond the ports.

- The engine has two chains of 4,607 flops each.
- The top has 17 chains. Chains 0 to 15 are on ``clk``, and chain ``2e + c``
  is chain ``c`` of engine ``e`` followed by a sixteenth share of the top's
  own core flops (710 or 711), so each is 5,317 or 5,318 flops long. Chain 16
  is on ``fabric_clk`` and holds the 136 fabric flops. The counts come from
  the synthesis of both levels at this revision (9,214 engine flops, and
  11,505 top flops of which 136 are on ``fabric_clk``, as in run r07).
- Each engine's ``scan_in`` pins are driven from the top's ``scan_in`` ports
  as in the RTL. The top's share starts at the engine's ``scan_out`` pin and
  ends at the chain's ``scan_out`` port, so no top flop stands ahead of an
  engine and the engines' inputs compare equal to the RTL.
- Each share is taken from the top's flops nearest its engine's scan pins and
  is walked from the engine towards the scan ports.
- No chain ends on the first stage of a synchronizer. Synchronizer flops are
  stitched at the head of their share.
- At 100 MHz the longest chain shifts in about 53 us.

All resets inside are synchronous, so a reset synchronizer on a chain only
changes a D input that the scan mux ignores during shift.

``scan_en`` is registered nowhere, at either level. A registered copy would
be a scan flop like any other, so in ``shift`` it would load chain data and
pass it on to every scan enable behind it, and off the chains it would still
lag the pin by a cycle (DR-7). In the engine it drives a buffered tree to
every scan enable and every clock gate's test enable. It is held by case
analysis in both modes (0 in ``func``, 1 in ``shift``), so the timer checks no
slew or load limit on its tree. The layout stages of the top lift that case
analysis to report the tree's slews.

The engine and top clock trees are balanced to the engine's insertion delay,
so a chain passing from an engine to the top's flops needs no lockup latch.
Its hold is timed in ``shift``.

The clock gates are ICG cells (not SLVT) behind ``tsu_clock_gate``, with
``scan_en`` on the test enable. They gate the engine's configuration banks,
whose enable is a write to the bank or the reset.

Scan enable tree
~~~~~~~~~~~~~~~~

At the top ``scan_en`` reaches 11,505 SE pins and the ``scan_en`` pins of the
eight engines. Every flop of the top's synthesized netlist at this revision
is one of the 11,505 ``DFFHQN`` cells, and each becomes a scan flop. The placement stage builds a buffer tree for it once the flops
are placed and legalized, and the later repairs leave that tree alone.

- A root buffer stands at the mouth of the spine, 1 um east of the west
  strip, which the wire from the pin crosses.
- Taps stand in chains along the centre lines of the spine, the two vertical
  channels and the two strips, at most 36 um apart. The spine feeds both
  channels where they meet it. The left channel feeds the south strip west of
  the midpoint between the channels, and the trunk feeds the rest of it and
  the whole north strip.
- Each tap drives the next tap on its line, the engine pins on its stretch
  and the leaves of the flops of its own channel or strip that lie nearest to
  it along the line.
- A leaf drives at most 32 SE pins. A tap's flops are halved along the longer
  side of their box until each group fits.

The top's horizontal wires cannot cross an engine, and the tree's lines keep
every one of its wires inside a channel or a strip. Before this tree, repair
buffered ``scan_en`` by its own rules into chains up to 36 buffers deep, and
the nets that reached the lane 0 and 1 port stage round the notch broke the
slew limit once routed (run r06).

.. list-table:: Sizing at SS
   :header-rows: 1

   * - part
     - cell
     - load
   * - leaf
     - ``BUFx4`` (RVT)
     - 32 SE pins at 1.0 fF and up to about 40 um of wire at 0.17 fF/um,
       about 40 fF against the cell's limit of 184 fF
   * - tap
     - ``BUFx12f`` (RVT)
     - up to about 34 leaves at 0.5 fF, the next tap at 2.2 fF, an engine pin
       at 3.7 fF and the wire of its stretch, under 60 fF
   * - root
     - ``BUFx12f`` (RVT)
     - the first tap of the spine

The strips hold the densest flops, about 16 per micron of strip length in
the north strip, so a tap's stretch of 30 um there averages about 15 leaves.
The SE pin's limit is 320 ps. Run r07, with 11,061 SE pins at the top,
built 1 root, 53 taps and 491 leaves
(545 buffers), with a largest fanout of 34. On its global routes at SS the
worst slew at an SE pin is 168.4 ps, and the latest SE pin switches 1.08 ns
after the pin, 21 buffers deep. The extracted layout reads 157.6 ps and
1.01 ns. With the larger engine the latest SE pin switches 1.26 ns after the
pin on the global routes (1,261.6 ps in run r22, 1,263.6 ps in run r23, 614
buffers). These figures stop at the engines' ``scan_en`` pins.
``make flat-timing`` times the extracted netlists of both levels together up
to every SE pin and clock gate test enable. In run r27 the latest of them
switches 2.04 ns after the pin, inside ``u_engine_7`` (2,039.2 ps at SS,
1,103.4 ps at FF), and the top's own SE pins switch by 1,174.3 ps.
``scan_en`` must therefore settle 2.1 ns before the next clock edge after
it changes, which a 10 ns shift period allows.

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
  10.8 um. Their offsets are set so that one pair lies just inside the left
  edge of both vertical channels and the other as near their right edge as
  the common pitch allows. The M1 rails rise to these straps through stacks
  with a single V1 cut, as in the engine.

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
of a rail fed from one edge drops 11.6 mV (run r06). With DR-14's engine
(rail pair offsets 8.992 and 2.42 um) the trunk's first pair stood just
inside its west row end and the left channel's second pair just inside its
east row end, and the other pair of each channel had its two straps 4.6 and
5.1 um from the far row end, about 7.5 mV on M1 alone for the same buffer
and half that with the M2 rail. Rail stacks within 0.2 um of a block pin
are removed, because the router cannot reach the pin past their landings,
and beside the lane 2 and 3 pins on the notch's inner edge up to 1.7 um
east of the pins.

The channel edges, and with them the offsets, are taken relative to the
left column's west edge and then reduced modulo the strap pitch from the
die's west edge. The west strip of 26.784 um (5.184 um modulo 10.8 um)
therefore leaves the pairs where they stood against the channels in run
r22, at offsets of 4.078 and 8.036 um, and 5 rail vias are removed beside
block pins. Taken from the die's edge instead, as in run r24, the pairs
moved, a channel row end lay 6.9 um from its strap and 140 vias were
removed (DR-55). The worst drop of the die is at the engines' centre lines,
1.07% on VDD at engine 0 and 0.96% on VSS at engine 3 against 1.3%, as in
run r24, and the top's own cells drop at most 0.53% and 0.55% (run r25).

Open items
----------

The Spoleto-TSU design review lists every finding with its test. These are
open at this revision:

- The output keeps pace with one 64-track crossing in eight for 64
  rotations with no drop. The rate that the design sustains reads 18.00
  cycles a crossing in the ``workload`` run against 22 (DR-12, run r30).
- A search can wait on its seed queue behind earlier crossings' seeds with
  ``seed_ready`` high, and the lateness chain does not count that wait
  (DR-24).
- Stages 2 and 3 score around the extrapolation, jump or seek over
  records below ``lo`` and mark every window loss on the crossing. A seek
  passes the records between the walk and ``lo`` without pushing them, so a
  later head with a lower ``pe`` whose window reaches back into them loses
  them and is flagged (DR-13, section Window loss).
- The engine misses 2N + 40 at N = 64 on two crossings of ``make
  search-bound``, found by searches against the model, at 181 and 190
  cycles (DR-29, section Reads in sequence). Every other crossing of the check meets it, the
  chains whose reads follow one another included, and the 400 drawn ones
  end within 116 cycles. Holding all of layers 3 and 4 ahead meets it on
  every crossing tried, but does not fit the outline at 52%. A hill climb
  of search time on the engine alone found a crossing of 64 hits a layer,
  with wide key windows in every stage, that takes 224 cycles with its
  lanes skewed (190 in the check), and it was still finding longer ones when
  stopped. No lateness is guaranteed (section Lane lateness and overflow).
- The spine overflowed on the horizontal layers in the top's first routing
  run (run r06 records the cause and the floorplan change).
- The engine synthesizes to 62,555 cells against the 26,500 planned, most
  of the difference in the search stages and their look-ahead, and the top
  to about 38,300 against 16,500 (section Size). The merge tree's skid
  buffers and the lane FIFOs are the largest shares at the top.
- The top's GDS reaches 27 nm below its die and 9 nm above it, past the
  LEF's outline, because the bottom row's rails and the grid's vias over
  them straddle the south edge and the M9 straps end past both edges (the
  hand-off QA of run r25). An integrator must keep that margin free until
  the rows and straps are pulled inside the die.
- Sizes, times and margins in this note are derived by hand unless a run is
  named beside them.
