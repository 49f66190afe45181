Spoleto-TSU design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row below
is a case that broke the plan, with the fix that followed or the reason there
is none, and the test or run that must show it. Rows DR-1 to DR-10 come from
the review of the first plan. Rows DR-11 to DR-16 come from the review of the
revised plan. Rows DR-17 to DR-22 come from the review of the change to the
output order, the extension stages and the clusterers. Rows DR-23 to DR-26
come from the review of oldest-first merging, worked from the requirements
and the changed plan alone. The cases that held there are listed after the
table. Rows DR-27 to DR-34 come from the review of the order-free
clusterer's specification (its first revision). Rows DR-35 to DR-40 come
from the review of the left channel run on past the notch, worked in the
same way, rows DR-41 to DR-49 from the review of the clusterer's second
revision, rows DR-50 to DR-54 from the review of the search-time
argument of DR-29, rows DR-55 to DR-60 from the review of the margins
that widen the notch for DR-36, rows DR-61 to DR-66 from the review of
the rule that lets one head of a search seek in each extension stage, and
rows DR-67 and DR-68 from the reviews of release 1.3's search, in which every
head seeks and passes that no later candidate needs are sought over, and
rows DR-69 onwards from the review of the search that reads its lists ahead
and from a random search of that design against the model for long searches.

A finding is high when legal traffic gives wrong, lost or late results, or a
requirement is missed. It is medium when the failure needs traffic or a mode
at the edge of the requirements, and low when only a margin is wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - DR-1
     - 64 hits a layer at one phi with z apart give 64 records with one
       ``phi2`` in every layer. Each stage holds its first candidate for 64
       cycles before the next can start, about 255 cycles in all. A 20-track
       jet after 44 spread hits needs 167 cycles before latencies.
     - high
     - A head scores at most ``WINDOW_CAP`` = 8 records and the history holds
       8. An over-full window sets ``truncated``. The bound becomes
       N1 + N2 + 2 caps + latencies.
     - The co-located crossing, at the density that four open clusters
       allow (DR-22), and the jet as directed testbench cases under the
       per-crossing bound assertion. The bound's derivation, see DR-11.
     - fixed in the design (run ``dr1_dense`` passes)
   * - DR-2
     - 22 hits a layer, keys 5,000 and 6,000, stage-2 half-width 300, the
       first track's layer-3 record at 5,100. While the doublet of key 5,000
       is still being scored, stage 2 sees an empty queue, skips past
       6,000 - 300 and passes 5,100. The doublet then finds its record gone.
     - high
     - The skip bound is the oldest key not yet delivered, in the upstream
       head, its scoring pipeline or the queue.
     - Sparse 22-hit crossings of clean four-layer tracks against the
       reference model, where every track must give a seed.
     - fixed in the design (run ``dr2_sparse`` passes)
   * - DR-3
     - The core reset ends while lane 0 is inside a 30-hit crossing and lanes
       1 to 3 are between crossings. Lane 0's tail is taken as a crossing and
       paired with the next crossing of the other lanes, and every later
       crossing stays one off. A number announced before the release shifts
       all later numbers.
     - high
     - The link receiver shares ``rst_n`` and restarts every lane at a
       crossing boundary. The first ``crossing_valid`` after the reset is
       crossing index 0, and lane words before it are discarded and counted.
     - The core reset released at every cycle offset within a crossing, with
       random lane lengths, checking pairing and numbers against the model
       for the next 50 crossings.
     - fixed in the design (run ``dr3_core_reset`` passes)
   * - DR-4
     - ``seed_ready`` is held low until both buffers of every engine are busy,
       then empty crossings follow. Each adds one word to every FIFO and one
       number, so a 16-entry number queue fills when the FIFOs hold 16 of 32
       words and later seeds carry wrong numbers. A kept ``last`` can also be
       lost when a FIFO is full at a second crossing end.
     - high
     - The number queue holds 40. The overflow unit is a whole crossing on
       all four lanes, framing and numbering are kept, and a dropped crossing
       is flagged and counted.
     - ``seed_ready`` low for 40 crossings, once with empty crossings and once
       with 22 hits, then released, checking every number and pairing.
     - fixed in the design (run ``dr4_stall`` passes)
   * - DR-5
     - Crossing k has 64 hits and may search until cycle 231. After seven
       empty crossings, crossing k + 8 reaches the same engine at 176 with a
       bound of 216 but cannot start before 231. A 22-hit crossing behind a
       64-hit one also waits on a full seed queue for 130 cycles against 84.
     - medium
     - The bound counts from the later of the last word and the end of the
       engine's previous search, and leaves out cycles with the seed queue
       full. A separate assertion checks that each list buffer is free before
       its next crossing's first word.
     - A 64-hit crossing, seven empty ones and a light one on one engine, and
       a 22, 64, 22 sequence with 14 or more seeds each.
     - fixed in the design (run ``dr5_sequence`` passes)
   * - DR-6
     - After seven 64-hit crossings the lanes are 294 cycles late. Crossing 0
       (64 hits) and 15 one-word crossings bring crossing 16 to engine 0 at
       cycle 79, while its buffer frees between 191 and 231. About 113 words
       reach each FIFO meanwhile. Covering any lateness by depth alone needs
       about 152 words a lane, beyond the top's budget.
     - medium
     - The plan derives the lateness under which no word is lost (147 cycles
       with 32-word FIFOs), and the integration notes require 140 of the link
       receiver. Beyond it, whole crossings are dropped as in DR-4.
     - This burst on the testbench, counting dropped words and truncated
       crossings, and the workload run reporting its largest lateness.
     - fixed in the design (run ``dr6_burst`` passes)
   * - DR-7
     - With ``scan_en`` registered at the engine boundary, that flop loads
       scan data in shift mode, so every scan enable and test enable inside
       follows the shifted data. Off the chain it still lags the pin by a
       cycle.
     - medium
     - ``clk``, ``scan_en`` and the scan ports bypass the boundary registers.
       ``scan_en`` is a buffered tree, held at 0 by case analysis in ``func``.
     - The scan shift simulation through all 17 chains on the engine and top
       netlists, and the CI check that every scan enable and test enable
       reaches ``scan_en`` through buffers only.
     - fixed in the design (engine shift simulation and scan check pass)
   * - DR-8
     - Stage 3's half-width must cover the track's bend, about 450
       half-pixels. With a layer-4 hit missing, the nearest other record is
       typically 128 half-pixels from the extrapolation, and a 5-bit residual
       wraps or clips.
     - medium
     - A residual limit per stage in the configuration, no wider than the
       field, beyond which the candidate gives no output.
     - A crossing with one layer-4 hit removed and another record 40
       half-pixels from the extrapolation, expecting no seed.
     - fixed in the design (run ``dr8_residual`` passes)
   * - DR-9
     - The notch's inner corner is exactly the middle engine's top-left
       corner, so the channel mouths of lanes 0 and 1 and of lanes 2 and 3
       touch at a point and are about 140 um apart by route. The two channel
       segments there cannot hold all the lane FIFOs beside the broadcast and
       a merge node.
     - medium
     - Two distributor halves, lanes 0 and 1 in the left channel and the
       spine, lanes 2 and 3 in a 26 um strip along the top edge, each with its
       own crossing counters and copy of ``load_ready``.
     - Top-level global placement and global route, reading density and
       overflow in those regions.
     - fixed in the design (run r06: the top routes with no marker once the lower row faces a strip of its own)
   * - DR-10
     - With 5% OCV, 1134 - 34 - 50 - 1.05 x 240 leaves about 760 ps of logic,
       not 800, and about 690 ps if the SRAM also slows like logic. The plan
       stated the derate the wrong way round.
     - low
     - The plan gives the recomputed figures.
     - Placed timing at the slow corner with OCV and the SRAM derate, reading
       the recurrence path.
     - fixed in the design (recurrence +190 ps at placement, run r02)
   * - DR-11
     - Layer 1 at 1000 + 10i, layer 2 with 48 records below 980 and 16 at
       1016 + 40j, layers 3 and 4 at 1004 + 10i, half-widths 20, 30 and 30.
       Stage 1 passes the 48 low records first, so its first doublet leaves at
       step 50. Stage 2 has nothing to skip before that and then needs 64
       passes and 64 retirements, ending near step 178. The search takes about
       200 cycles against the bound of 168 and the rotation of 176.
     - high
     - In stages 2 and 3 the next candidate passes or scores the record on
       which the head retires, in the same cycle, so a late burst of doublets
       costs about one cycle a candidate. Results are not affected.
     - This crossing as a directed testbench case under the bound assertion,
       kept as a listed miss while it fails.
     - fixed in the design (unit bench 146 of 162 cycles; run ``review`` passes)
   * - DR-12
     - Every eighth crossing has 64 tracks and the others 15, 21 words a
       crossing on average. Output is in crossing order, and the large
       crossing's seeds come at its search's pace, so it holds the output for
       about 120 cycles and the 105 small-crossing words follow. A period of
       eight crossings needs about 225 output cycles against 176. The bound
       leaves the output wait out, so it does not catch this.
     - high
     - The merge tree no longer keeps crossing order. Every node passes one
       word a cycle, the older crossing's word first by the serial order of
       the 8-bit crossing field, and takes its children in turn only when
       neither is older. The large crossing's seeds then leave as its search
       makes them, and no engine waits on a younger crossing. The fitter
       assembles crossings by number (the Spoleto-TSU interface, section
       Seed output).
     - The ``workload`` run holds this pattern for 64 rotations with no drop
       and gives the rate that the design sustains. The ``resets`` run reads
       the node order at the seed port, and every node asserts it in
       simulation.
     - fixed in the design. No crossing is dropped in 64 rotations, and the
       rate that the design sustains reads 20.38 cycles a crossing in
       ``workload`` against 22 (sign-off run ``build/d12_function2``, 22.00
       with the round-robin tree in run r13), and again 20.38 with the
       crossing tag of DR-23 in ``build/d23_function2``
   * - DR-13
     - A stage-3 window holds 910 to 980 in steps of 10 and then 1080, with key
       1000, half-width 100 and extrapolation 1080. The cap scores the eight
       low records, none within the residual limit, and ends the window
       before 1080. The candidate gives no seed, so its ``truncated`` flag is
       never seen and the loss is silent.
     - medium
     - Stages 2 and 3 score a window of the residual limit around the
       extrapolation, clipped to the key window. A head that retires on the
       cap, or finds a record evicted from the history at or above its
       window, marks the crossing: ``truncated`` on its last or empty word
       and a count in ``ENGINE_WINDOW_LOSS``. The cap of 7 counts every record
       taken from the key window, so the bound of 2N + 40 holds. Layers 3
       and 4 keep an index of the first record of each 512-value bucket of
       ``phi2``. After its first taken record a head jumps to the entry of
       its window's bucket when that lies a cap or more ahead, which happens
       only where the cap would end it with loss. The decision uses the
       pointer after that record and the index entry, so it does not depend
       on how far the idle skip moved the pointer.
     - This window as a directed case in run ``review``, expecting one seed
       with ``res4`` = 0, no ``truncated`` flag and no window loss.
     - fixed in the design (run ``review`` passes). The cap counts scored
       records only. A head walks at most seven records below ``lo`` and
       then seeks ``lo`` within its bucket, whichever head of the stage it
       is, so those records do not cost it the match. The ``review`` run
       holds the design to the seed with seven records on either side of
       the bucket edge and to both seeds of two such tracks in stages 2
       and 3, and the engine bench to the seeds of two tracks with eight
       records between ``klo`` and ``lo`` in each stage. The index adds about 800 flops and grows the
       engine to about 156.9 by 79.7 um. The top routes clean with that
       engine only when its rail straps are kept 0.54 um off the engines'
       north and south edges, which the top's grid now does (run r14). Both
       levels sign off with it once the left channel runs on past the notch
       (run r19)
   * - DR-14
     - Two particles cross the same phi columns at different z, with hits
       (100,50), (100,200), (101,50) and (101,200) in lane order. One open
       cluster per layer closes at every hit, so four single-pixel records
       replace two two-pixel clusters. A layer-1 split can give two seeds of
       one track.
     - low
     - Four places of open clusters per layer, merged when a hit joins two,
       a four-record store sorted by key, and write-out of the least closed
       record below the bound of every open cluster (the Spoleto-TSU plan,
       section Clusterer). The engine grows from 30,946 to 41,683 synthesized
       cells, about 2,600 a clusterer against an aim of 1,500, and its
       die from 156.924 by 79.65 to 176.148 by 89.37 um (run r20).
     - These four hits in all four orders within their columns, expecting two
       two-pixel records on every layer. Two clusters merged by one hit, in
       six orders. 16 random crossings with shared columns, each in four more
       column orders, expecting the same records and seeds. That check failed
       on the one-cluster rule (63 of 64 orders changed). 64 crossings of
       long and short clusters in run ``random`` in which every record
       seeds.
     - fixed in the design (run r21)
   * - DR-15
     - A lane word, ``crossing_valid`` or AHB transfer presented in the first
       cycle after a reset's release reached logic still held by the
       synchronized reset. It was lost, and the AHB transfer was answered
       OKAY.
     - high
     - Lane words and ``crossing_valid`` pass a four-stage input pipeline that
       is not reset. The AHB address phase register is not reset, and the
       data phase is held with wait states until the synchronized reset ends.
     - Transfers presented in the first cycle after each reset's release,
       alone and together, from a random start state.
     - fixed in the design (run ``resets`` passes)
   * - DR-16
     - The lane FIFOs of the two distributor halves fill at different times,
       so one half could drop a crossing that the other delivers, and the
       engine would pair lanes from different crossings.
     - high
     - Each lane closes a dropped crossing with its own drop marker, and the
       engine drops the crossing when any lane or the number queue says so.
     - A run in which only lane 0's FIFO overflows, checking one dropped
       word and the pairing of the crossings that follow.
     - fixed in the design (run ``review`` passes)
   * - DR-17
     - The clusterer section adds 1 + h cycles to the first row of the
       latency table (h, 0 to 6, records left in the store after the closing
       cycle), but the table, the cap derivation and the interface still use
       26 cycles and 2N + 40. A layer ending on a cluster at z 50 through
       phi 200 to 207, beside single hits at z 1000 and 1010 in alternate
       columns, leaves h = 6. A 64-record crossing at the stage bound whose
       last lane ends so takes 128 + 14 + 33 = 175 cycles against 168, and
       every crossing at the bound misses 2N + 40 by at least one cycle. The
       lateness budget falls from 147 to 140 cycles, so the 7 cycles kept
       for broadcast stages are gone.
     - medium
     - Count the row as 7 + h, give the engine bound in the interface as
       2N + 47 and redo the lateness chain. Keeping 7 cycles for broadcast
       stages then needs 7 more words in each lane FIFO. With 27 cycles the
       cap derivation gives 6, so a cap of 7 rests on the bound assertion.
     - The late-doublet crossing of DR-11 with layer 4 ending on four single
       hits in one column, with layers 3 and 4 ending on DR-19's long cluster
       (p = 8) and with layer 1 ending on four single hits, in run
       ``review`` under the bound assertion.
     - fixed in the specification: the first latency row is 6 + d with
       d = max(0, p - 2) <= 6, the estimate is 2N + 46, the lateness bound
       141 cycles, and the interface gives 2N + 40 + d. The requirement of
       2N + 40 rests on the assertion, which holds on every crossing: the
       drain cases take 152 to 159 cycles against 168, and the smallest
       margin over the twelve runs is 7 cycles. The search-bound check finds
       crossings past 168 (DR-29), and with the eighth register stage of
       DR-45 the lateness bound is 140 cycles with no cycle to spare
   * - DR-18
     - With ``WINDOW_CAP`` at 7, a queue of depth 6 is one entry short of the
       cap. By the plan's rule of two cycles for each missing entry on each
       inner queue the bound is 2N + 44, not 2N + 48. With DR-17 it is
       2N + 51 at h = 6, which is 179 cycles at N = 64 and beyond the
       176-cycle rotation, so depth 6 no longer fits.
     - low
     - Correct the figure, and take depth 6 off the range unless the store
       drain leaves the bound.
     - None at depth 8. A depth-6 build would need the DR-17 case under the
       bound assertion.
     - fixed in the specification: 2N + 44, or 2N + 50 with the drain, so
       depth 8 is the least that fits
   * - DR-19
     - A cluster at z 50 with a hit in every column from phi 100, beside
       single hits at z 1000 and 1010 in alternate columns (two words a
       column). A record is written only once its ``phi2`` is below
       lo + c - 1 of the long cluster, so the singles of the upper half of its
       span wait in the store. Ending the layer at phi 109 (20 hits), four
       records wait when the three open clusters close, and the single of
       column 109 (``phi2`` 218) is lost. Running on to phi 114, the single
       of column 112 is lost at the first hit of column 114. The plan sizes
       the store for short clusters only.
     - medium
     - No store size ends the wait, because the record order itself holds
       these records back while the long cluster is open. Write the open
       clusters from their places at the end of the crossing, merged in
       order with the store, which removes the loss at the last column. The
       plan should state that a cluster open over k columns beside a line of
       single hits holds back about k / 2 records, and that loss starts at a
       span of 15 columns.
     - This layer ending at phi 109, 112 and 114 on every layer against the
       reference model, expecting every record at 109 and 112 and the lost
       hit and ``truncated`` at 114.
     - fixed in the design: the open clusters are written from their places
       in key order with the store, no record is lost from the store, and a
       hit is lost only by the place rule, which the interface states with
       its occupancies. Loss starts at column 114 (run ``review`` passes)
   * - DR-20
     - The limits of the clusterer do not say whether a word whose ``tot`` is
       below ``TOT_THRESHOLD`` is a hit. Take a cluster at z 50 from phi 96
       to 101 and a single hit at phi 99 (``phi2`` 198, waiting in the store
       at c = 101), then a word below the threshold at phi 105. If that word
       moves c in step 1 but closes nothing in step 2, the next word writes
       198 before the long cluster's 197, and the list is out of order. Read
       either way throughout, the order holds.
     - low
     - State that such a word is a word without a hit, so that only steps 1
       and 4 apply to it and c does not move.
     - This case on every layer against the reference model, expecting the
       records 197, 198 and 212 in that order.
     - fixed in the design (run ``review`` passes)
   * - DR-21
     - Engines 0 to 7 have each sent the first seed of crossings 40 to 47
       when ``rst_n`` falls. The core reset ends all eight without a
       ``last`` word, but the receiver rules say only that a crossing is
       assembled by its ``crossing`` field and complete at its ``last`` word.
       A receiver that follows them keeps 40 to 47 open, and the next
       crossings numbered 40 to 47 after the reset are joined to the stale
       words and delivered with extra seeds. Before the change at most one
       crossing could be open.
     - medium
     - The Spoleto-TSU interface (section Seed output) and the integration
       notes (section Track fitter) now state that a core reset ends every open crossing
       without its ``last`` word, and that the fitter must see ``rst_n`` and
       discard its open crossings and the words taken while it is low.
     - Run ``resets``: crossings 40 to 47 open on engines 0 to 7 at a core
       reset, the monitor discarding them, then 16 crossings numbered 40 to
       55 checked against the reference model. A monitor that kept its open
       crossings failed the run.
     - fixed in the specification (run ``resets`` passes)
   * - DR-22
     - Under the new cluster rule every cluster of one ``phi2`` has a hit in
       its centre column, so those clusters are open together and a layer
       holds at most four records of one ``phi2``. The plan's 218-cycle
       crossing (64 layer-1 records at one ``phi2`` K) and DR-1's 64 hits at
       one phi can no longer be made at the lanes, and DR-1's run now gives
       four records a layer and no longer loads the search.
     - low
     - Rewrite both at a reachable density, for example 64 layer-1 single
       hits in 32 columns at two z values, keys 2c over a span of 62. Stage
       2's skip bound moves only with the keys, so the 218-cycle mechanism
       stays. The original lists stay on the search unit's own bench.
     - DR-1's case as 64 single hits a layer in 32 columns at two z values,
       and the 64 hits in one column kept once, expecting four records a layer
       and ``truncated``, in run ``dr1_dense`` under the bound assertion.
     - fixed in the design for DR-1's case (run ``dr1_dense`` passes). The
       plan's 218-cycle case is rewritten in the plan at the reachable
       density, but the testbench does not carry it

   * - DR-23
     - The link numbers crossings downwards (crossing k carries -k mod 256),
       which the interface allowed. Every node then serves the youngest
       crossing first. In 24 crossings of 11, 11, 1, 17, 6, 64, 64, 64, 15,
       18, 12, 19, 2, 2, 8, 15, 19, 10, 9, 6, 17, 12, 64 and 17 hits, with a
       largest lateness of 126 cycles and ``seed_ready`` always high, the
       search of crossing 6 waits 177 cycles on its seed queue, crossing 22
       finds its buffer busy and its lane FIFO would need 81 words, so the
       crossing is dropped. Constant numbering gives the turn order of the
       old tree, with up to 40 words in a FIFO in random traffic.
     - medium
     - Every word carries a 9-bit crossing tag inside the block (its
       engine's count of closing words and the engine number, that is the
       crossing index modulo 512), and the nodes compare tags instead of the
       field. The plan derives it exact for any numbering from the rotation,
       the one closing word per crossing, the two list buffers, drops and
       the core reset. The seed port does not carry the tag.
     - Run ``review`` sends the sequence counting up and counting down and
       requires every crossing to close in the same cycle of its slot, with
       no drop. The ``resets`` stalls require the earlier index first
       whatever the fields.
     - fixed in the design (run r21: both passes identical, lateness 126
       cycles, no drop). On the merge nodes of 05d0dcb, without the tag, the
       same run drops crossings 134 and 135 and closes 19 of the 24 in
       another cycle
   * - DR-24
     - The plan states that a search never waits on a full seed queue under
       oldest-first merging. With three 64-hit crossings and six of one hit
       (period 9, average 22, lateness 126) the younger large crossings wait
       up to 10 cycles, and random traffic within the bound shows waits of
       54 cycles. The lateness chain counts no output wait.
     - low
     - Give the figure for the workload pattern only, and either bound the
       output wait and add it to the lateness chain, or derive the lateness
       margin by crossing size.
     - Run ``review`` sends eight periods of the sequence under the
       search-bound assertions, with no drop allowed.
     - open. The case passes (run r21, lateness 126 cycles), but with the
       drain the lateness chain has no cycle to spare (DR-45), and a 64-hit
       crossing closes up to 274 cycles after its last lane
       word at the engine, and the plan neither bounds that wait nor adds
       it to the lateness chain
   * - DR-25
     - The age window rests on the fitter taking output about 60% of the
       time, derived from a bound that assumes no output wait. With clean
       22-track crossings on full lanes and ``seed_ready`` high three cycles
       in five, the seed queues fill and search ends fall far behind that
       bound, so the 60% figure does not follow.
     - low
     - State the condition as an output that keeps up with the lanes, or
       make the window exact with the index tag of DR-23.
     - The derivation of the tag in the Spoleto-TSU plan, which no longer
       depends on the fitter's rate. The nodes assert that two heads never
       tie.
     - fixed in the design by DR-23's tag (derived, not checked beyond the
       node assertions)
   * - DR-26
     - The interface says that where words of several crossings wait, the
       older crossing's word passes first. Three words of crossing 12 climb
       into the middle node's skid buffer while the other side is empty, and
       crossing 8's word then arrives behind them. A node compares its heads
       only, so crossing 12 leaves first.
     - low
     - State the rule per node, with the skid buffer exception, and keep
       the order free at the port.
     - None. The node assertion checks the rule at the heads.
     - fixed in the specification (the Spoleto-TSU interface, section Seed
       output)
   * - DR-27
     - The DR-19 layer ending at phi 112, then one hit at (200, 500), 26
       hits. The interface's place-limit rule counts three clusters closed
       by that hit and none held open, so the hit is kept. In the plan's
       hardware the closing clusters still hold their places in that cycle
       and the fourth holds a held-back record, so the hit is lost and the
       layer truncated. A cycle model of the plan disagreed with the rule on
       1,482 of 60,000 random dense layers.
     - medium
     - Measure the held-back records against every cluster open after the
       previous hit, or let a place freed in a cycle take that cycle's hit.
     - This layer on every layer of every engine in run ``review``, once as
       given and once under exact windows so that every record seeds (15
       records, none lost). An engine-alone simulation agreed with the
       reference model on 60,000 random dense layers.
     - fixed in the design: clusters that a hit closes leave in its cycle,
       and the interface's rule counts them so (run r21)
   * - DR-28
     - The drain count ``p`` leaves out clusters that the last hit itself
       closes and records it releases. Hits (10,100), (10,200), (10,300) and
       last (12,500) give p = 1 by the definition and four records to write,
       so a checker of 2N + 40 + d flags a correct design.
     - low
     - Define p as the records still in places or in the store once the
       last word is taken.
     - This layer in run ``review`` under the bound assertion (four
       records, nothing lost).
     - fixed in the specification (run r21)
   * - DR-29
     - The DR-11 crossing (64 records on layers 1 and 2) with layer 4 ending
       on four single hits in one column takes 170 cycles by the plan's
       estimate, and 174 with the DR-19 ending, against 168 from the
       requirement's 2N + 40. Simulated, the estimate of the search itself
       fails too. With layers 1 and 2 as in DR-11 and layers 3 and 4 as 16
       columns of four hits every 22 from phi 490, the search ends 191
       cycles after the last lane word, past the 176-cycle rotation. Of 400
       drawn crossings of that kind 55 end past 168, the longest at 177,
       and the first crossing found takes 180. The
       one-cluster clusterer of 05d0dcb gives 189 on the same crossing, so
       the fault is older than the change.
     - high
     - Every stage reads its list ahead of its candidates, up to 32 records
       past the pointer, and decides up to four records a cycle with the
       results of one record a cycle, and the layer-1 fetch passes over keys
       that can give nothing (the Spoleto-TSU plan, sections Reading ahead,
       Forward jump and seek, and Reads in sequence). Holding all 64
       records in stages 2 and 3 meets every crossing tried but does not fit
       the outline at 52%.
     - ``make search-bound``, the engine alone on 423 dense crossings: two
       over, found by searches against the model, at 181 and 190 cycles;
       the chain with no pass takes 135 and the key groups crossing 163.
       ``make search-worst`` holds every crossing to 224 in CI. The engine bench
       carries the chain with no pass and the key groups crossing under the
       bound assertions, with every word held to the model. Before the
       look-ahead search the check had 8 of 417 over, the longest at 244.
     - open: 190 cycles in the check, and 224 cycles known (DR-72;
       signoff/pending, ``search_bound``). No bound is proven
   * - DR-30
     - The queue-depth figures contradict the plan's own cost rule, and with
       the drain a depth of 6 gives 178 or 182 cycles, beyond the 176-cycle
       rotation that the requirement leaves room for.
     - medium
     - Settle the cost rule, recompute depths 6 and 7, and state the lost
       range or remove it with the fix of DR-29.
     - None at depth 8.
     - fixed in the specification: depths 7 to 16 give 168 cycles, or 174
       with the longest drain, and depth 6 gives 172 or 178, outside the
       rotation. These rest on the estimate that DR-29 breaks
   * - DR-31
     - The size table and the scan chain figures were not updated for the
       change: four places and a four-record store add about 1,150 flops.
     - low
     - Add the clusterer to the size table and resize the engine, the top
       grid and the scan figures.
     - Synthesis (41,683 engine cells against 30,946 before) and the
       layout of the larger engine (run r20).
     - fixed in the specification and the layout (run r21)
   * - DR-32
     - Hits (10,100), (10,200), (10,300), (10,400), then (500,100). All
       four places still hold the clusters that the fifth hit closes, so the
       hit is lost and the layer truncated with an empty store.
     - medium
     - Let a place written or moved in a cycle take that cycle's hit, or
       state the limit and measure how often it occurs.
     - This layer on every layer of every engine in run ``review``, as
       given and under exact windows (five records, none lost).
     - fixed in the design (run r21)
   * - DR-33
     - Hits (5,100), (5,200), (5,300), then (6,10), (6,12), (6,11) lose
       (6,12) and give z2 = 21, while the order (6,10), (6,11), (6,12) loses
       nothing and gives z2 = 22. Loss at the place limit depends on the hit
       order within a column.
     - low
     - Test it and state it beside the order-free claim, which holds only
       while no hit is lost.
     - Both orders in run ``review``. The first loses (6,12), marks the
       crossing truncated and gives z2 = 21, the second gives 22. The
       hit-order check reports orders that lost a hit apart.
     - fixed in the specification (run r21)
   * - DR-34
     - A ``TOT_THRESHOLD`` write that lands while a crossing is loading has
       no stated outcome, and some crossing is always loading.
     - low
     - Sample the threshold at each crossing's first word, or state that
       any mix may result.
     - Each list buffer keeps the threshold of the cycle before its
       crossing's first word. An engine-alone simulation with a write in
       mid-load and one lane late gave 20 records on every layer (13, 13, 13
       and 10 before). Not in the bench.
     - fixed in the design (run r21)

   * - DR-35
     - With the notch ended at the left column's east edge, all 136 lane pins
       stood on the notch's inner vertical edge (lanes 0 and 1 from 193.8 to
       203.5 um, lanes 2 and 3 from 286.2 to 292.7 um). The requirement that
       the lanes enter on the notch's two inner edges was no longer met, and
       the floorplan check held the layout to the change.
     - high
     - Lanes 0 and 1 return to the notch's lower edge within 16 um of its
       corner, as M7 pins on tracks clear of the engine's M7 straps, and
       cross the middle engine of the left column to their port stage in the
       spine. The floorplan check requires lanes 0 and 1 on the lower edge
       and at most 20 um from the corner.
     - The floorplan check, which refuses a settings file that places lanes
       0 and 1 80 um from the corner, and the layout through sign-off.
     - fixed in the design (run r19)
   * - DR-36
     - The notch takes 176.418 of 553.122 um, 31.9% of the bounding box's
       width, against about 35%, and 119.34 of 331.56 um, 36.0% of its
       height, against about 40% (156.924 of 494.748 and 109.62 of 302.4 um
       before the engine grew for DR-14).
     - high
     - Two margins without rows make up the shares: a 26.784 um strip along
       the lower band's west edge, under the notch, and a 22.14 um margin
       above the top strip, both derived from the shares in the geometry
       script. The notch is 203.202 by 141.48 um of a 579.906 by 353.7 um
       box, 35.0% and 40.0%. Keeping the notch at the column pitch brings
       back the crossings of both engine rows that failed slew in runs r15
       and r16, and a west strip that held cells overflowed global routing
       in all three trials of run r20 (1,559 to 7,048 tracks). With the
       margins empty the final global route ends with 35 tracks of
       overflow (run r23). The die grows from 162,339 to 176,364 um².
     - The floorplan check, which wants each share no more than half a
       point under the requirement and refuses the 34.45%, 33.81% and
       14.29% notches of its bad inputs, and the top's layout through
       sign-off.
     - fixed in the design (run r23, sign-off in run r24)
   * - DR-37
     - The rail stacks beside the lane pins on the notch's inner edge are
       removed up to 1.7 um east of the pins, and the extra M7 pair that fed
       those rows in run r10 was taken out, so the rows are fed from 6.2 um
       (VSS) and 6.8 um (VDD) away. About 4.9 mV, 0.7%, is expected there
       with the M2 rail, and the plan gave no figure.
     - medium
     - The plan gives the figure. Run r18, with lanes 0 and 1 on that edge as
       well, read the worst drop of the die in those rows, 0.73% on VDD and
       0.76% on VSS, within the top's 1.3%.
     - The sign-off's drop check on the routed top.
     - fixed in the plan (run r18); run r19 reads it with lanes 0 and 1 on
       the lower edge
   * - DR-38
     - The hand-off abstract obstructs the whole block on every layer with
       a 0.027 um margin, so the 0.072 um strip between the notch's edge and
       each lane pin is obstructed on the pin's layer, and the receiver's
       wire to the pin overlaps the obstruction. This was so before the
       change.
     - high
     - The hand-off stage opens the obstruction on each lane pin's layer from
       the notch's edge to the pin's far end, one spacing wide on each side,
       and stops when a lane pin lies on no notch edge or when the openings
       do not reach both pin layers.
     - The hand-off stage's own count of openings, in every run of it.
     - fixed in the design (run r19)
   * - DR-39
     - The floorplan check tested the notch only for lying in the top-left
       quarter, so a notch of 10% of the width passed, and it read the lane 0
       and 1 window from the flow's own setting.
     - low
     - The check measures the notch's share of the box against 35% and 40%
       within five points, and limits the lane 0 and 1 window to 20 um from
       the corner by a constant of its own.
     - Two refusal cases in the floorplan check's tests.
     - fixed
   * - DR-40
     - The plan said that every channel row is fed from both ends and that
       no cell lies more than 2.1 um beyond the last strap, and gave the top
       strip as 7,070 um². With DR-13's engine the left channel's second
       pair stands 4.0 um from the east row end, and the strip is 8,756 um².
     - low
     - Correct the figures in the plan.
     - None, a statement.
     - fixed in the plan
   * - DR-41
     - One layer sends DR-19's ending at phi 112, then (200, 500) and, as
       its last word, (200, 600). Eight records are left after the last
       word's cycle (d = 6), where the list of parts that defined ``p``
       gave p = 1 and d = 0, so the stated bound was 6 cycles short.
     - medium
     - ``p`` is defined only as the records left in places and store at the
       end of the last word's cycle, in the plan and the interface, with a
       table of measured cases.
     - Engine-alone simulation of both cases (p = 8 and p = 4); not in the
       bench.
     - fixed in the specification
   * - DR-42
     - Crossing k ends lane 0 with p = 8, crossings k+1 to k+7 send one word
       each, and the first word of k+8, (0, 10), arrives with k's eighth
       drain write. The drain assertion could fire on this legal input, or
       the new cluster could hold k's last record back.
     - medium
     - None needed in the design. While the drain runs every place counts
       as closed and writes still go to k's buffer. The rule and the
       assertion now read that no word arrives while more than one record of
       the earlier crossing is left.
     - Engine-alone simulation: both lists match the reference model, and
       the assertion fired when the gap was cut to six cycles, which the
       distributor cannot produce. Not in the bench.
     - fixed in the specification
   * - DR-43
     - The interface promised no buffer wait up to 140 cycles of lateness,
       but with a 180-cycle search (DR-29) a lane 135 cycles late already
       waits.
     - medium
     - The interface gives 140 cycles only while every search meets
       2N + 40 + d, 314 - T for a single search of T cycles (70 for the
       worst search of 244 cycles), and no bound when such searches follow
       each other on one engine.
     - None; a statement that rests on DR-29.
     - fixed in the specification
   * - DR-44
     - The search start, the sample counts and the close rule disagreed
       across the plan, and ``p`` of 0 or 1 had no close rule.
     - low
     - Figures measured on the RTL. The search starts 5 + d cycles after
       the port cycle of the last word, and the close reaches the buffer
       control at T + max(2, p).
     - Engine-alone simulation at p = 1, 2, 3, 4 and 8.
     - fixed in the specification
   * - DR-45
     - The lateness chain counted seven register stages from the pins to
       the engine port, the reset section eight.
     - low
     - Eight, as in the RTL (four input stages, the FIFO, the dispatch
       register and two broadcast stages). The chain gives 140 cycles with
       the drain and no cycle to spare.
     - None; counted in the RTL.
     - fixed in the specification
   * - DR-46
     - DR-24's margin and the order of service's 2N + 40 + 4 were not
       restated with the drain. With d = 6 the order of service gives 178
       cycles, past the 176-cycle rotation.
     - low
     - Both restated with d.
     - None.
     - fixed in the specification
   * - DR-47
     - N was defined as hits per layer, as the larger of N1 and N2, and as
       the largest record count.
     - low
     - N is the hits on the crossing's largest layer. The assertion keeps
       the record count, which is never larger, so it is never looser.
     - None.
     - fixed in the specification
   * - DR-48
     - The plan said that write-out never feeds the join, but the
       clusterer's worst path runs through the leaving place and the free
       place into a place's bounds.
     - low
     - The text names that path and gives its placed slack (+56.6 ps).
     - Placement of the engine.
     - fixed in the specification
   * - DR-49
     - Size, growth and scan-enable figures were stale after the change.
     - low
     - Corrected from synthesis (engine 41,683 cells, top 37,700, 11,505
       scan enables at the top).
     - Synthesis.
     - fixed in the specification
   * - DR-50
     - The plan's lower bound of 182 cycles on the chain crossing adds this
       RTL's own latencies to the reads in sequence. With a one-cycle
       hand-off between stages, the chain needs about 166 cycles from the
       search start, within 168 from the last lane word, so it does not by
       itself show that every design misses.
     - medium
     - A variant with no pass (47 early keys, eight B and nine C keys, 49,
       57 and 63 reads in sequence) needs about 171 cycles with one-cycle
       hand-offs, past 168 even with the first read at the last lane word.
       The plan gives the argument on it.
     - The variant in ``make search-bound``, 239 cycles in the RTL.
     - fixed in the specification
   * - DR-51
     - The claim that no one-read-a-cycle design meets the bound assumes
       that no record is read before the crossing closes. The chain's early
       records are written at least 16 cycles before its last word, so a
       design that searches while loading could end about 120 cycles after
       it.
     - medium
     - The claim is stated for designs that search closed lists one crossing
       at a time, and the plan names the cost of the other way (a path past
       the loader to the list RAM, seeds held until the crossing closes).
     - None, a statement.
     - fixed in the specification
   * - DR-52
     - The chain's reads in sequence are 164 (50, 58 and 56, counted to the
       read that closes each window), not 162.
     - low
     - Corrected in the plan.
     - None.
     - fixed in the specification
   * - DR-53
     - The chain's 235 cycles from the last lane word and its "230 cycles"
       from the search start disagree by one cycle with the start rule of
       5 + d cycles.
     - low
     - The plan gives 229 cycles from the search start, with no drain.
     - None.
     - fixed in the specification
   * - DR-54
     - Three keys with 61 layer-2 records below the first window and layers
       3 and 4 between the windows give 193 cycles in an ideal model, so
       the chain is not the longest case under the pass-one-a-cycle rule.
       Its reads are all passes, which an index could skip with the same
       results.
     - low
     - None at this revision. It belongs to the fix of DR-29.
     - Not yet in ``make search-bound``.
     - open
   * - DR-55
     - The west strip is 5.184 um modulo the 10.8 um strap pitch, and the
       rail pair offsets are taken from the die's west edge, so the pairs
       moved against the channels (offsets 10.126 and 1.988 um against
       9.694 and 2.852). A channel row end lies up to 6.87 um from the
       nearest strap of its net (10.1 mV on M1 for a 21 uA buffer, 8.2 mV
       before), and the top strip's first pair stands 1.2 um east of the
       notch's inner edge, so 140 rail vias beside the lane 2 and 3 pins
       are removed (5 before).
     - low
     - The offsets are taken from the left column's west edge, which
       restores the pairs of run r22 (offsets 4.078 and 8.036 um, 5 rail
       vias removed beside block pins). With the engines' current the
       drop is 1.07% on VDD and 0.96% on VSS at the same engine centre
       lines as in run r24, and at most 0.53% and 0.55% at the top's own
       cells (run r25).
     - The static drop at sign-off (run r25), and the power stage's log
       line of the offsets.
     - fixed
   * - DR-56
     - The integration notes gave the old outline, notch and lane band, and
       the lane 0 and 1 pins (x 188.16 to 200.416 um) fell outside the notch
       that they described.
     - medium
     - The notes give the 579.906 by 353.7 um box, the 203.202 by 141.48 um
       notch with its corner at (203.202, 212.22) um, the lane 2 and 3 band
       and the empty margins. The top's views are written again by the
       release run.
     - The hand-off stage of run r24, whose abstract is 579.906 by 353.7 um.
     - fixed in the documents
   * - DR-57
     - The bump pattern is anchored to the die, so the engines moved
       26.784 um against it and the left column's centre line is 20.49 um
       from the nearest VDD bump column (18.39 um at most before). The
       notes ask for a moved pattern to be analysed again.
     - low
     - Analysed: the drop is 1.07% on VDD at engine 0's centre line in the
       left column and 0.96% on VSS at engine 3, within 1.3% (1.06% and
       0.88% before).
     - The static drop at sign-off (run r24).
     - fixed, analysed
   * - DR-58
     - The floorplan check passed a DEF whose lower-band rows ran on into
       the west strip.
     - low
     - The check refuses a row under the notch that starts west of the left
       column.
     - ``make test-floorplan``, case floorplan_top_west_rows.
     - fixed in the check
   * - DR-59
     - The shares were compared with a tolerance meant for microns, so a
       34.41% notch passed, and the printout at one decimal could not tell
       34.41% from 34.38%.
     - low
     - The shares are compared as fractions and printed to two decimals.
     - ``make test-floorplan``, case floorplan_top_near_notch (34.45%).
     - fixed in the check
   * - DR-60
     - The plan put the scan-enable root at the pin and asked ``scan_en``
       to settle 1.1 ns, where the root stands 27.8 um from the pin and the
       latest SE pin switches 1.26 ns after it.
     - low
     - The plan gives the root's place and a settling time within the 10 ns
       shift period, 2.1 ns since the flat timing reaches the SE pins
       inside the engines (2,039.2 ps in run r27).
     - The shift simulation through all 17 chains (run r24).
     - fixed in the specification
   * - DR-61
     - A later head of a stage fills its walk below ``lo`` after the stage's
       one seek, for example with layer-3 records from 910 to 980, 1030 to
       1058, 1080, 1100 to 1128 and 1180, a head with ``pe`` 1080 and then
       one with ``pe`` 1180. It retires before 1180, but the plan's list of
       loss tests had no entry for that retirement.
     - high
     - Every head whose walk fills below ``lo`` now seeks, so the head
       keeps its match and the fourth loss test is gone (release 1.3).
     - The engine bench's second-seek and later-head cases and the review
       run's two-track seek cases, each held to both hand-written seeds.
     - fixed in the design
   * - DR-62
     - The chain crossings shifted into one bucket, with eight records below
       ``lo`` in front of the first window of layers 3 and 4, make the first
       head of each stage seek. With the seek halving its span from the
       start they took 250 and 254 cycles, past the 239 stated as the
       longest search, and 236 and 240 under the rule without a seek.
     - high
     - The seek steps ahead of the walk by 1, 2, 4 and so on before it
       halves, and a probe that lands on the record found is scored in its
       own cycle, so it costs at most one cycle more than reading the
       records it passes. Release 1.3 also lets stage 1 act for the next
       candidate in its head's retire cycle and lets an idle extension
       stage seek its skip bound. With the look-ahead search of DR-29 the
       two crossings take 135 and 138 cycles.
     - ``make search-bound`` carries both crossings.
     - fixed in the design
   * - DR-63
     - The plan read the jump target into a register when a candidate
       reaches the head but decided the jump in the cycle of the first
       take, which can be that same cycle, where the register still holds
       the previous head's target.
     - medium
     - The plan says that a first take in the cycle of arrival decides from
       the entry that the waiting candidate's ``lo`` selects, as the
       design does.
     - No directed case. The design takes that decision from the waiting
       candidate's entry.
     - fixed in the specification
   * - DR-64
     - The plan did not say which earlier rule the seek and the jump leave
       unchanged. Against the jump at six records, heads with keys 487 and
       ``pe`` 545 and 520 over records 481 to 514 give a new loss.
     - low
     - The plan names the earlier rule as the cap over walked and scored
       records together with the jump at seven records.
     - The engine bench's history cases.
     - fixed in the specification
   * - DR-65
     - A head that has already lost records to the history or the skip
       mark could take the stage's one seek from a later head.
     - low
     - None needed. Such a head's pointer stands above a record at or above
       its ``lo``, so it never walks below ``lo`` and never seeks. The plan
       says so.
     - None.
     - not a fault
   * - DR-66
     - The seek's bound of 7 probes was loose, since a seek starts seven
       positions or more into the bucket.
     - low
     - The seek now steps ahead and then halves, at most 12 cycles in all
       and at most one more than reading the records it passes.
     - ``make search-bound`` (walk below lo, 187 cycles).
     - fixed in the specification

   * - DR-67
     - With every head seeking and idle extension stages seeking their skip
       bound, stage 1 still passed one record a cycle. Stage 1 passes 63
       layer-2 records and retires 60 empty keys, four late keys share one
       layer-2 record, each of their doublets walks seven of nine records
       below ``lo``, seeks and scores in stage 2, and the one triplet seeks
       over 50 records in stage 3: 242 cycles, past the 239 on which the
       lateness rests.
     - high
     - Every pass in stage 1 starts a seek for the ``klo`` of the candidate
       that makes it, since no later ``klo`` lies below it. The crossing
       takes 191 cycles (195 once the seek waits for a run of seven passes,
       DR-68).
     - ``make search-bound`` carries the crossing
       (late heads behind stage 1's passes, 167 cycles with the look-ahead
       search). On the sources before the fix
       (4414c63), about 285,000 random crossings of the engine alone against
       the model gave no differing word, and 9,000 crossings run under the
       rule of release 1.2 and under that one gave the same words wherever
       the older rule lost nothing. The fix changes only timing.
     - fixed in the design

   * - DR-68
     - Each stage-1 pass started a seek, and a seek two records short of
       its target probes +1, +3 and +2, a cycle more than reading. Groups
       of three keys with three layer-2 records each, 18 of them, in front
       of the seek-after-seek chain took 254 cycles. Without that cost the
       same family still reaches 244 (14 groups of four keys), because
       stage 1 retires most keys alone and reads every record, and then
       four heads in stage 2 and four in stage 3 each walk, seek and score
       seven records in turn.
     - high
     - A seek started by passes waits for the seventh pass in a row, and the
       look-ahead search of DR-29 reads the windows of such a chain while
       the stages wait.
     - ``make search-bound`` carries the crossing (key groups, then seek
       after seek): 163 cycles. The engine bench carries it with the words
       held to the model (eight seeds, no loss).
     - fixed in the design
   * - DR-69
     - Stage 1 reads 56 layer-2 records for eight keys without a doublet,
       then retires 52 keys with nothing in reach one a cycle, before four
       late keys whose stage-2 heads need all 64 layer-3 records; the last
       triplet walks seven of 57 records below ``lo`` and probes. Counted
       by the plan's rules about 185 cycles from the last lane word (187
       simulated), and about 171 with a stage-3 half-width of 30 (172).
     - high
     - The layer-1 fetch drops a key whose window lies between stage 1's
       newest history record and the record at its pointer, and probes
       layer 1 for the first key that reaches that record.
     - ``make search-bound`` (late tail, stage-3 half-widths 100 and 30):
       152 and 137 cycles.
     - fixed in the design
   * - DR-70
     - After seven passes the pass seek probed even when the record
       returning was already at or above its bound, then lost a cycle to
       the move. Eight groups of seven low records and one key record give
       stage 1 about 10 cycles a group instead of 8.
     - medium
     - The pass seek waits when the record returning in that cycle reaches
       its bound. The cycle after the move of the pointer remains.
     - ``make search-bound`` and the engine bench (times only, results
       unchanged).
     - fixed in the design
   * - DR-71
     - The timing section still budgeted the one-record loop through the
       list RAM, and gave no budget for the four-record decision or the
       probe loop. The size and floorplan sections disagreed on whether the
       outline is fixed, and the serial bound left out probes and the cycle
       after a move.
     - medium
     - The plan's sections Search decision, Sizes and Floorplan describe the
       loops and the grown outline, and the serial bound is withdrawn.
     - Placement of the engine at 209.196 by 105.84 um (+11.6 ps); the
       release run.
     - fixed in the specification
   * - DR-72
     - A random search of the engine alone against the model (about 2.6
       million crossings, then a hill climb on search time) found no word
       that differs from the model, and three crossings over the bound: wide
       key windows whose stage-2 heads walk and seek while the full queue to
       stage 2 holds stage 1 (196 cycles), and chains in which each stage
       reads most of its list after the stage before ends (214 cycles).
     - high
     - Stage 1 holds 32 records ahead like stages 2 and 3, so it reads on
       while its queue is full: 163 and 181 cycles. The second stays over
       the bound. A hill climb of search time on this design (about 3
       million crossings of at most 64 hits a layer, no word differing from
       the model) then reached 224 cycles with wide key windows in every
       stage and was still rising; the same crossing with its lanes sent
       together takes 190.
     - ``make search-bound`` (found crossings and the climbed crossing).
     - open (DR-29)
   * - DR-73
     - An index entry holds 6 bits and cannot hold the list length 64; the
       plan did not say where the list end comes from, and no test seeks to
       the end of a full list.
     - low
     - An entry past the last record's bucket stands for the list length,
       which the search takes from its own 7-bit count.
     - None yet for a seek to the end of a full list.
     - open

The testbench runs named here were run on the RTL of the commit that
changed this table, and all twelve pass. A row moves to "fixed in the
design" when the RTL or the layout carries the fix and its test has
passed.

The first review did not reach these, and no later row covers them:

- AHB size and address errors
- lanes drifting more than eight crossings apart
- the reset of the clock-gated configuration banks
- IR drop, since the plan gave no strap pitch or bump pattern (run r06 now
  measures 3.02% at the top against 1.3%, on an assumed bump pattern)
- the seed output path with the full clock insertion
- channel track totals beside the left column (run r06 found the spine
  overflowing with six engines facing it, and moved the lower row to a
  strip of its own)

The review of oldest-first merging worked these cases through the changed
plan, and they held:

- The tree's storage (117 words, 20 on each engine's path) and the number
  window of 8 x (``QUEUE_DEPTH`` + 14) crossings, under 256 at depths 6 to 16.
- On the DR-12 pattern with numbers counting up, the older small crossings
  close before the large crossing's first seed, and the large crossing never
  waits on its seed queue (a cycle model of the plan gives 162 cycles from
  its last lane word to its close, against the plan's bound of 172).
- The serial comparison, with ties and fields 128 apart taken in turn,
  loses, duplicates and reorders no word within its crossing.
- A core reset alone clears the tree, a fabric reset alone leaves it, and
  both together act as the core reset.

It did not reach the skid buffers' two-cycle ready loop at full rate, the
timing of the 8-bit compare at 881.7 MHz, or words 128 or more apart
meeting while the fitter holds the output.

The review of the output, search and clusterer change worked these cases
through the plan and the interface, and they held:

- Crossings ``k`` and ``k + 8`` never overlap, and at most eight crossings
  are open, because each engine sends its words in crossing order.
- An engine holds at most 20 words between its search and the pins, so
  open crossings lie within 8 x (``QUEUE_DEPTH`` + 14) crossings, 176 at
  depth 8 and 240 at depth 16, and their 8-bit numbers never coincide.
- A crossing gives at most as many words as it has layer-1 lane words.
- One 64-track crossing in eight with 15 in the others gives 169 words in
  176 output cycles, counted by period.
- The write test of the store keeps the list sorted, and the two-particle
  case of DR-14 gives two records of two hits in every lane order.
- The store of one crossing is written out before the next crossing's
  first word reaches the second stage, with one cycle to spare at h = 6.
- Every record from ``lo`` up to ``ptr`` has been pushed, so the history
  test finds every record evicted from a scoring window, and a head never
  evicts a record that it has counted.
- The latency table adds to 26 cycles and gives 168 at N = 64 and a cap
  of 7, before the clusterer drain of DR-17.
- A fabric reset alone leaves the seed output untouched.

It did not reach these:

- the output over 64 rotations cycle by cycle, where the skid buffers'
  ready loop could leave the output idle while an engine still searches.
  With one 64-track crossing in eight and 16 in the others (22 on average)
  the output carries 176 words in 176 cycles, so any such idle cycle is
  never made up. The sustained run should hold both patterns for 64
  rotations and report the cycles that each search waits on its seed queue.
- when the list buffer of a dropped crossing is freed, on which the
  176-crossing window also rests
- the widths of ``pe``, ``lo`` and ``hi`` when ``pe`` lies outside 0 to
  16383

The review of the margins that widen the notch worked these cases through
the changed plan and the layout of run r23, and they held:

- The notch takes 203.202 of 579.906 um (35.04%) and 141.48 of 353.7 um
  (40.0%). The strip of 26.42 um rounds up to 62 pin grid steps, and the
  margin of 22.14 um is 82 rows.
- Lanes 0 and 1 enter on the notch's lower edge and lanes 2 and 3 on its
  inner edge, seeds on the full-width bottom edge, and AHB, the crossing
  number, the clocks and the resets on the left edge, the short edge that
  meets the notch.
- The 26.784 um of M4 across the west strip adds about 1.4 ps to the
  crossing-number and AHB inputs, against budgets of 450 ps and 2.0 ns. The
  lane pins did not move against their port stages.

It did not reach DRC in the empty margins, which hold no fill (run r24
reads it), and it notes that the margins add 14,024 um² to the die, 8.6%.
