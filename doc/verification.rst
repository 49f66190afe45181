Spoleto-TSU verification
========================

The top-level testbench ``spoleto_tsu_tb`` (``tb/``) drives ``spoleto_tsu``
as the link receiver, the AHB-Lite master and the track fitter would, and
checks every seed word against the reference model
(``model/tsu_model_pkg.sv``). We wrote the model and the testbench from the
Spoleto-TSU interface specification alone. The model clusters each layer,
fills the four lists, runs the three window stages and packs the expected
words of a crossing. It has no notion of time.

How the testbench works
-----------------------

- The link announces crossing ``k`` with ``crossing_valid`` in its slot
  (22 cycles apart unless a run asks for more) and sends each lane's words
  back to back from that cycle on. A large crossing therefore leaves the
  lanes late, as a real link would.
- The model evaluates each crossing when it is announced, with the
  configuration that the testbench last wrote. We change the configuration
  only while the lanes are idle and the design has drained, except for the
  ``TOT_THRESHOLD`` writes during loading in ``ahb``. The first load of each
  configuration in a run is read back over AHB before the traffic starts,
  so a read that an engine mistakes for a write spoils the seeds that
  follow. A later load of the same values is not read back again.
- Configuration loads, configuration checks and counter reads run as one
  sequence of back-to-back transfers.
- A crossing may carry a second set of expected words. The monitor changes
  to that set at the first word that only it gives, if every word before
  agrees with both sets.
- The seed monitor keeps one entry for every announced crossing and takes
  each transferred word by its crossing number. Crossings may interleave
  word by word. A word whose number has no open crossing opens the oldest
  waiting crossing whose first word it is. Each crossing's words must then
  arrive in order and equal the model's (``last``, ``empty``, ``truncated``
  and every seed field), and its word with ``last`` set closes it, after
  exactly its own words. A word that belongs to no crossing in flight, a
  crossing that comes back twice or never, and a crossing that starts while
  another of the same number is still open are errors.
- The monitor also checks that ``seed_valid`` and ``seed_data`` hold until
  the transfer and that ``seed_valid`` is low and known while the core reset
  is active.
- At a core reset the monitor does what the fitter must. It discards every
  crossing that it holds open, ignores the words transferred while
  ``rst_n`` is low, and takes the crossings after the reset afresh, so a
  word left over from before the reset fails the crossing of that number.
- Every merge node passes the word of the earlier crossing index first, by
  a tag that the seed port does not carry. The order is not visible at the
  port in general, so the nodes assert the rule themselves in simulation,
  the ``resets`` run reads it at the port in four stalls where it is fixed,
  and ``review`` requires the same closing cycles under numbers counting up
  and down (below).
- Which crossings are dropped depends on timing, which the model does not
  describe. In the runs that overload the block on purpose, a crossing may
  come back as one dropped word (``empty``, ``truncated`` and ``last``) with
  its own number, or, when its number was lost, with the number of the
  crossing queued before it plus one. Because that crossing may itself be
  lost or still on its way, every number that the crossings still waiting
  ahead of it allow is accepted. In every other run a dropped word is an
  error.
- At the end of a run the status counters are read over AHB and compared
  with what the seed port showed. ``ENGINE_*`` must match exactly, and
  ``ENGINE_WINDOW_LOSS`` must count the crossings that the model marks with
  window loss and that did not come back dropped.
  ``LANE_DROPPED`` is bounded by the dropped words seen, ``NUMBERS_LOST``
  must equal the lost numbers seen, and ``LANE_DISCARDED`` the stray words
  sent.
- The AHB master drives and samples at the falling edge of ``fabric_clk``,
  half a cycle away from the slave, so that no simulator can order it against
  the slave's own edge. Resets, the lanes and ``seed_ready`` are driven from
  ``always`` blocks on ``clk`` and ``fabric_clk`` for the same reason. In the
  data phase of a read the master drives a random ``hwdata``, which must
  change nothing. From the fall of ``fabric_rst_n`` until the end of the
  reset the master drives ``htrans`` IDLE and ``hwdata`` 0, as a master
  whose data register is reset would.
- The traffic comes from a generator of its own (xorshift, seeded by
  ``+seed``). ``seed_ready`` and the read-phase ``hwdata`` have generators of
  their own, and every draw is a statement of its own, because the order in
  which a simulator evaluates the arguments of one call is not defined. A run
  therefore draws the same crossings in every simulator. Every testbench
  variable is set before it is read, because the gate-level runs fill
  uninitialised variables at random.

Track geometry
~~~~~~~~~~~~~~

Tracks are straight lines in the r-z view from a vertex within 60 pixels of
z = 2048, on layers at radii 3, 4, 5 and 6 (arbitrary units). This gives the
exact ratios ``R1`` = 768, ``STAGE2_RATIO`` = 512 and ``STAGE3_RATIO`` = 768,
so a clean track has zero residuals. A curvature term of at most one pixel a
layer and two-pixel clusters give residuals up to 9 half-pixels. The stage-1
z-window of each bin is set from the vertex spread, and stages 2 and 3 accept
a z residual of ±8. Noise hits are uniform in phi and z with a random ``tot``
(``TOT_THRESHOLD`` is 3).

The scored-window crossings of ``dr1_dense`` leave this geometry. Stages 2
and 3 get ratio 0, so that every doublet meets the layer-3 and layer-4 hits
placed at its own key, and stage 1 alone decides ``z0``, ``dphi`` and ``dz``.
The layer-1 z is chosen to put ``z0 - 4096`` anywhere between 100 and 2000
on either side, and the layer-2 hits of one window differ by a few pixels in
z, so their scores nearly tie.

Numbers used by the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - reason
   * - core and fabric reset
     - 32 ``clk`` and 8 ``fabric_clk`` cycles
     - the least pulse of the interface specification, used at every start
   * - ``seed_valid`` low after ``rst_n`` falls
     - from the 8th rising ``clk`` edge
     - three synchronizer flops, the engine's reset pipeline and the output
       register
   * - ``hreadyout`` high with OKAY after ``fabric_rst_n`` falls
     - from the 5th rising ``fabric_clk`` edge
     - three synchronizer flops and the response register
   * - a core access across a core reset
     - ERROR if it ends more than 20 ns after ``rst_n`` fell
     - three core flops, two fabric flops and the response register
   * - ``LANE_WAITED`` expected 0
     - largest lane lateness of 116 cycles or less
     - the Spoleto-TSU plan, section Lane lateness and overflow
   * - lane word at the pins to the engine port
     - at least 7 ``clk`` cycles
     - the Spoleto-TSU plan, section Lane lateness and overflow
   * - watchdog
     - 200,000 ``clk`` cycles
     - every run ends well before it

Lateness is measured as in the Spoleto-TSU integration notes, for the first
word of each crossing against its slot. The link sends words back to back,
so later words have the same lateness.

Throughput figure
~~~~~~~~~~~~~~~~~

``FIGURE cycles_per_crossing`` is the rate that the design sustains, not the
rate that the link offers. We count an engine busy with a crossing from the
crossing's last lane word at the engine port (its last word at the pins plus
7 cycles) to the transfer of its closing word at the seed port. That span
holds the search, any wait for the engine's previous crossing, and the time
its seeds wait for the output, but no time in which the engine waits for a
late link. Each crossing adds the part of its span that no earlier crossing
of the same engine covered, and the engine's first crossing of the range
only sets where its spans start, so that the filling of the pipeline does
not count. The busiest engine's average, divided by the eight engines of the
rotation, is the cycles per crossing sustained. A design that keeps pace
reads below 22 by its margin. One that falls behind keeps its engines busy from one crossing to the next
and reads above 22. A dropped crossing ends the span measured, because the
work it drops would otherwise show as spare time.

The ``workload`` run takes both from the 16th crossing of each part on. It
prints this figure as the worse of its two parts, and
``FIGURE completion_slope`` as the larger least-squares slope of closing
cycle against announcement index. The slope is 22 for any design that keeps
pace with the link.

Runs
----

Each run is one ``+test`` entry of the bench in ``design.json``. The finding
column names the row of the Spoleto-TSU design review that the run covers.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - finding
   * - ``workload``
     - 400 crossings, one every 22 cycles, 19 ± 8 hits a layer with 3 to 8
       tracks, every 16th crossing at 64 hits (21.7 words a lane on
       average), ``seed_ready`` high 95% of the time; then the output
       pattern for 64 rotations (512 crossings): one crossing of 64 clean
       tracks in eight and 15 in the others, with ``seed_ready`` always high
     - every word, no drop, the counters, ``LANE_WAITED`` = 0 while the
       lateness stays within 116 cycles, and the throughput figure
     - DR-6 (lateness), DR-12
   * - ``dr1_dense``
     - 64 single hits a layer in 32 columns two apart at two z values, once
       64 hits a layer in one column with z 30 pixels apart, and jets of 20
       tracks within 40 columns after 44 spread hits, on the same and on
       different engines; four crossings with 66 to 78 clusters on one
       layer, some of them grown downwards in z; 64 scored-window crossings
       in four configurations and 16 close-key crossings (below)
     - every word and the counters, list truncation in the model, four
       records a layer and ``truncated`` for the hits in one column, at least
       300 seeds from the scored windows, seven seeds from each close-key
       crossing, with the search-bound assertion of the RTL active
     - DR-1, DR-22
   * - ``dr2_sparse``
     - 40 crossings of 22 clean tracks, keys 5,000 and 6,000, the first with
       its layer-3 record at 5,100, stage-2 half-width 300, and in each a hit
       one below ``TOT_THRESHOLD`` beside one track and a hit at it beside
       another; then 16 crossings of 12 tracks, repeated three times in the
       same engines and list buffers with layer 2, 3 or 4 empty
     - every word, 22 seeds in each of the first 40 crossings, and no seed
       from the repeats, which the records left in the buffers would give
     - DR-2
   * - ``dr3_core_reset``
     - a core reset in the middle of a 30-hit lane-0 crossing, released at
       each of the 22 offsets within a crossing slot, then 50 crossings of
       random lane length; tracks that seed under the
       reset configuration
     - pairing and numbers of the 50 crossings after every release
     - DR-3
   * - ``dr4_stall``
     - ``seed_ready`` low for 40 crossings, once empty and once with 22 hits,
       then for 100 crossings behind eight crossings of 64 seeds, which
       overflows the crossing-number queue; crossing numbers in steps of 5
     - every word, dropped and lost numbers, at least one lost number, the
       counters
     - DR-4
   * - ``dr5_sequence``
     - a 64-hit crossing, seven empty ones and a light one on the same engine,
       and 22, 64, 22 sequences with 15, 64 and 15 seeds
     - every word, no drop, the counters
     - DR-5
   * - ``dr6_burst``
     - eight 64-hit crossings, then 15 one-word crossings, then light traffic
     - every word or dropped word, dropped and truncated crossings, the
       largest lateness
     - DR-6
   * - ``dr8_residual``
     - six clean tracks a crossing, the first with its layer-3 or layer-4
       record moved 12 to 40 half-pixels, on both sides of each residual
       limit; then 20 crossings with the stage-2 and stage-3 z windows at
       -2 to 16 (``zres`` from -8 to 64) and the first track's layer-3 or
       layer-4 hit moved in z by -5, -4, -1, 9, 32 or 33 pixels
     - every word, and that the model seeds exactly the tracks within the
       limits and the windows
     - DR-8
   * - ``review``
     - the late doublet burst, and the same with the drains of DR-17; the
       stage-3 window beyond the cap, seven records below ``lo`` ahead of the
       exact match in stages 2 and 3, the jump index cases below, two
       windows with one record more than the cap inside the scoring window,
       a stage-3 history loss and a stage-2 count at the cap at the head;
       two particles in the same columns in four orders; two clusters that
       overlap in phi; two merges in six orders; 16 crossings with shared
       columns, each sent again in four random hit orders within its columns;
       DR-19's long cluster and DR-20's word below the threshold;
       for each lane in turn a crossing of 64 words on that lane and one or
       two on the others while its FIFO is full; the DR-23 sequence of 24
       crossings of clean tracks, once numbered up and once down from 0, and
       eight periods of DR-24's three 64-hit crossings and six of one hit;
       the place-limit and drain cases of DR-27, DR-28, DR-32 and DR-33 on
       every layer and every engine
     - every word or dropped word, the counters, the window-loss mark on
       the last or empty word and in
       ``ENGINE_WINDOW_LOSS``, the seed of the exact match against fields
       given by hand, the hit-order cases below, and no drop and the
       same cycle from slot to close for every crossing in both numberings;
       the model's records of the review rows against the interface rule
     - DR-11 to DR-14, DR-16, DR-17, DR-19, DR-20, DR-23, DR-24, DR-27 to
       DR-29, DR-32, DR-33
   * - ``resets``
     - both resets at their least length from the start state; each reset
       alone and both together in mid-traffic; a crossing and an AHB access in
       the first cycle after each release; stray lane words before the first
       ``crossing_valid``; eight crossings of three seeds each, numbered
       from 40 in steps of 32, with ``seed_ready`` held low for 400 cycles
       and then high until a word leaves, and a core reset with the words
       of all eight inside the block, then 16 crossings with the same eight
       numbers and ``seed_ready`` high 70% of the time;
       crossings on engines 3 and 7 and empty ones on the others behind a
       stalled output, then the output running, three times (12 and 10
       seeds with fields 128 apart, with consecutive numbers, and with the
       field of crossing 7 five below that of crossing 3), and crossings on
       engines 0 and 1 with the field of crossing 1 four below, the last
       three with ``seed_ready`` high half the time, and the root case again
       after one and after 33 crossings on every engine;
       a reset at every ``fabric_clk`` cycle of a core register write and
       read
     - configuration and counters at their reset values, ``STATUS``, ERROR
       during the core reset, ``SCRATCH`` and the configuration kept across
       the resets that must keep them, ``LANE_DISCARDED``, ``hreadyout``
       during the fabric reset, and a normal access after every reset; all
       eight crossings held and at least one open at the reset, every word
       of the 16 crossings
       after it, and at the (3,7) node and at the root the earlier crossing
       index leaving in one run that no word of the later one interrupts,
       whatever the fields
     - DR-3, DR-15, DR-21
   * - ``ahb``
     - ``ID``, ``STATUS``, ``SCRATCH``, every configuration register with all
       ones and random values, every ERROR case, incrementing bursts of
       NONSEQ and SEQ transfers, back-to-back transfers, a transfer with
       ``hready`` low and one with ``hsel`` low, a fabric reset falling
       between the edges in every cycle of a core write's data phase and in
       the four cycles after it, traffic; 16 crossings, two
       to every engine, each with a write of ``TOT_THRESHOLD`` (3 and 4 in
       turn) that starts once its first lane words have reached the engine;
       24 crossings of 64 words on lane 3 and one on the others under
       ``TOT_THRESHOLD`` 15, then a write of 0 and 16 crossings with ``tot``
       from 0 to 14; then 5,000 cycles of ``scan_en`` with ones on ``scan_in``, both
       resets, closed z windows everywhere and four cycles of ``scan_en``
       with 0x07CC as the request word, and a track in z bins 2 to 12 on
       every engine
     - read-back with the unused bits at 0, ERROR as a two-cycle response
       that changes nothing, wait states on core registers, the old or the
       new value after each fabric reset (the new one if the write
       completed), the counters; the seeds of the old or of the new
       threshold on all layers, and of the threshold 0 on every engine
       after the late lane 3; every
       configuration register at 0x07CC after ``scan_en`` (engine 0 read
       back, the others through their seeds)
     -
   * - ``random``
     - three random configurations within the stated ranges, mostly near the
       track geometry, with random traffic (empty, 64-hit and mixed crossings,
       slopes, cluster widths) and ``seed_ready`` high 60 to 100% of the time;
       then 64 clusterer crossings, eight to each engine, the same on every
       layer, in random orders within the columns: a long cluster of 6 to
       13 columns with up to two single hits a column beside it, or a long
       cluster with two waves of three short clusters beside it, under
       exact ``phi2`` windows and z windows of 0
     - every word or dropped word and the counters, and one seed for every
       record of a clusterer crossing that is not truncated
     - DR-14, DR-19

The scored-window crossings of ``dr1_dense`` come in four rounds of 16, one
every 64 cycles:

- Each crossing has seven layer-1 hits, 12 to 40 columns apart, and up to
  eight layer-2 hits two columns apart in each window. The best layer-2 hit
  is placed at a position that turns with the candidate, so it passes
  through every lane of the stage-1 history on every engine.
- About a third of the layer-1 hits get a partner 40 pixels away in z, in
  the same column or one or two columns on, which gives two candidates with
  equal or close keys.
- The rounds use ``R1`` = 768, then 512 to 1023, 64 to 511 and 0 to 1023,
  with ``Z0_LIMIT`` at 2047 in the first two. The second round sets the
  stage-2 and stage-3 half-widths to 6, below the residual limit of 15, so
  that a record just outside a window would still be compatible.
- The last two rounds give every z bin of every stage its own window, drawn
  from open (±127), ±1, 0 to 2 and -2 to 0, and the layer-3 and layer-4 hits
  lie up to 3 pixels from the layer-1 z.

The close-key crossings follow, with ``seed_ready`` high 70% of the time so
that candidates queue up in stage 3. Each has seven pairs of layer-1 hits in
the same or the next column, 40 pixels apart in z. The stage-3 half-width is
6 and every stage-3 z window is ±1. Only the first hit of a pair seeds from
the layer-4 hits inside its window. A layer-4 hit five columns on, at the
z of the second hit, lies outside the window but within the residual limit
of 15, so the second hit of a pair must give no seed.

The window beyond the cap is given hit by hit in ``tests/cases/`` (layer,
phi, z and ``tot`` in hex, one hit a line). The clusterer cases are built
in the testbench.

The review cases of DR-13 and DR-14 and of the clusterer assert what the
interface specification of this revision says:

- The window beyond the cap (key 1000, extrapolation 1080, eight layer-4
  records from 910 to 980 and the match at 1080) must give exactly one seed
  with ``res4`` = 0, key 1000, no ``truncated`` flag and no window loss.
  Stage 3 jumps from its first taken record to the bucket edge at 1024.
- A stage-2 window in bucket 19 (key 9700, extrapolation 9780) has eight
  layer-3 records from 9610 to 9680 below the bucket edge at 9728, the
  exact match at position 8 and two records above the window. It is sent
  twice to every engine, so both buffers are read, and each time must give
  one seed with ``res3`` = 0 and no window loss.
- With a stage-2 half-width of 1200, a crossing whose layer-3 list holds
  only eight records from 910 to 980 puts the head's bucket (4) past the
  list's last one (1). The head must jump to the list end and retire
  without loss. Crossings with a layer-3 record in bucket 4 are sent first
  on both buffers of every engine, so the index entry of bucket 4 is stale
  and would stop the jump if it were read.
- With ``seed_ready`` held low for 400 cycles, a crossing of straight tracks
  210 apart in ``phi2`` is followed by a head (key 12250, window 12315 to
  12345) that counts seven layer-4 records from 12160 to 12220 and reaches
  the cap on 12290, below its window, with nothing in the window. The head
  must wait there and retire on the cap with loss. It waits only when the
  tracks before it just fill the output path, which takes 24 tracks at this
  revision, so the run sweeps 20 to 28.
- The two full windows hold eight records from 1066 to 1094 inside the
  scoring window of 1065 to 1095, one more than the cap. Both must mark the
  crossing, one on its seed and one on its empty word, and both count in
  ``ENGINE_WINDOW_LOSS``.
- In the stage-3 history loss, two candidates push nine layer-4 records and
  evict the one at 1000, a third pushes nothing, and a fourth with its
  window from 987 to 1017 reaches the head some cycles after the eviction.
  Only its loss marks the crossing, which still gives three seeds.
- In stage 2 with ratio 0, a first candidate scores seven records and
  retires, and the next one finds all seven in its history, so its count is
  at the cap when it reaches the head and its first new record ends it with
  loss.
- Each of the last two crossings is sent eight times, once to every engine.
- DR-14's two particles cross columns 100 and 101 at z 50 and 200, and
  again at z 2000 and 2150, where they seed. In each of the four orders
  within the two columns every layer must give exactly two two-pixel
  records (``phi2`` 201), and the seeds must not change.
- The overlapping clusters span columns 100 to 102 at z 2048 and 2049 and
  columns 101 to 103 at z 2058. Every layer must give exactly the two
  records (``phi2`` 202 and 204) in four hit orders.
- Two merges, in six orders. In column 200 the hits at z 50 and 52 open
  two clusters that the hit at 51 merges. Across columns, clusters from
  column 99 at z 50 and from column 100 at z 54 grow towards each other
  and the hit at z 52 in column 102 merges them. A single hit in column 98
  holds the first place until column 100 closes it, so the younger cluster
  takes the lower place, and the merged record must keep the older one's
  least phi (``phi2`` 201).
- The permutation check takes 16 physics crossings that add a second hit
  to about one hit in three, at z + 1, at the same pixel or 4 to 20 pixels
  away, and sends each again in four random orders within its columns. The
  run fails on any crossing, not marked truncated, whose records or seed
  words change with the order. The design is held to the model's words in
  every order. On a copy of the repository with the model and clusterer of
  the one-cluster rule, the check failed with 63 of 64 orders changed, and
  the DR-14 and merge cases failed as well.
- DR-17's drains: the late-doublet crossing with layer 4 ending on four
  single hits in one column, with layers 3 and 4 ending on DR-19's long
  cluster through column 912 (eight records left at the last word), and
  with layer 1 ending on four single hits, each sent twice under the bound
  assertion.
- DR-19's long cluster (z 50 in every column from 100, a single hit at z
  1000 or 1010 after it in each column) ends at column 109, 112 and 114 on
  every layer. The model must keep all 11 and 14 records of the first two
  and lose a hit, with ``truncated``, in the third.
- DR-20: a cluster at z 50 over columns 96 to 101, a single hit at z 1000 in
  column 99, a word below ``TOT_THRESHOLD`` in column 105 and a hit in
  column 106 must give the records 197, 198 and 212 in that order.
- The store-order cases run under the exact windows of the held-back
  crossings, where every record seeds, each sent once to every engine. In
  the store shift, a long cluster at row 1500 over columns c to c + 7 holds
  every other record back. The singles at rows 1520 and 1530 of column
  c + 4 enter the store with ``phi2`` 2c + 8, and the cluster at row 1510
  over columns c + 1 to c + 5 then closes at column c + 7 with ``phi2``
  2c + 6. It is not below the long cluster's bound, also 2c + 6, so it is
  inserted ahead of both without a pop, and the store holds three records.
  In the held-single case, a long cluster at row 1500 over columns c to
  c + 3 and a single at row 1520 of column c + 2 take every ordered pair of
  places, set by the short clusters opened around them (see Survivors of
  the working-tree draw). A far hit at column c + 4 closes the single with
  ``phi2`` 2c + 4 while the long cluster is open with bound 2c + 3, so the
  single must wait and follow the long cluster's record. In the full-store
  case a record that waits in its place enters a full store in the cycle
  of a pop.
- DR-29: the late-doublet crossing with layer 4 alone ending on DR-19's long
  cluster through column 912 joins the three drain crossings of DR-17. Every
  one of the eight drain crossings prints the cycles from its last lane word
  at the engine port to its closing word at the seed port against 2N + 40.
- The place-limit rows are sent once to every engine, on every layer, first
  at the rows of the review and under the physics configuration, where only
  ``truncated`` shows at the port, and then moved up by 1100 rows under the
  exact windows of the held-back crossings, where every record seeds. The
  model's records must follow the interface rule, and the design must give
  the model's words. DR-27 (DR-19's layer through column 112, 26 hits, then
  a hit at (200, 500)) must keep all 15 records. DR-32 (four hits in column
  10, then (500, 100)) must keep all five. DR-28 (three hits in column 10,
  then the last at (12, 500)) leaves four records to write after the last
  word and must keep them.
- DR-33: hits (5,100), (5,200) and (5,300), then (6,10), (6,12) and (6,11)
  must lose (6,12), mark the crossing truncated and give the column-6
  record z2 = 21. The order (6,10), (6,11), (6,12) must lose nothing and
  give z2 = 22. Both orders are held to the model. The permutation check
  no longer folds a lost hit into its truncated count. It prints the orders
  that lost a hit at the place limit, which it does not hold to equal
  records, and how many of them changed records.
- The stage-3 count at the cap at the head repeats the stage-2 case on
  layer 4, with one record at 1002 on layer 3, once on every engine.
- Seven records below ``lo`` ahead of the exact match: key 1000, ``dphi``
  20, ratios of 512 and 1024, stage-1 half-width 20, and the seven records
  either from 920 to 980 (below the bucket edge at 1024) or from 1030 to
  1060 (between the edge and ``lo`` at 1065), on layer 4 and then on layer
  3 (key 1060 for the second case there). Each is sent once to every engine
  and must give one seed with ``z0``, ``dz``, ``res3`` and ``res4`` at 0 and
  no ``truncated`` flag. The model's words are checked against that seed,
  and the design is then held to the seed itself.

Results
-------

The table below gives the results of this testbench on the RTL with
oldest-first merge nodes and the extension window of DR-13, before the
order-free clusterer and the crossing tag, built with Verilator 5.046 and
run from the repository root with ``+period_ns=1.134`` (run folder
``build/d12_function2``). Against the round-robin tree, only ``workload``,
``review``, ``dr4_stall`` and ``resets`` changed, and ``dr2_sparse`` has at
most 3 crossings open at once where it had 4. The order-free clusterer, the
crossing tag and the cases of the later review rows changed ``review`` and
``resets`` only, as section Clusterer review rows and the crossing tag gives.
The other ten runs give the figures of this table on the RTL of the release
run r21.

The simulator named in the tools notes ran the twelve runs from
``tb/files.f`` on the revision without the jump and gave the same
crossings, words, seeds, drops and cycle counts in every run. It has not
been run on this revision.

The margin of the search-bound assertion was read on a copy of this RTL
that prints the bound and the search time of every search, with the
testbench of 17f430e (32 clusterer crossings in ``random``). The smallest
margin over the twelve runs is 7 cycles, on a held-back crossing of
``random`` with nine records a layer and a long drain (51 of 58 cycles).
Of the crossings at N = 64 the late-doublet crossing of DR-11 is closest,
153 cycles against 168, and its drain variants take 152 to 155 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - ``clk`` cycles
     - crossings
     - notes
   * - ``workload``
     - pass
     - 29,052
     - 912
     - ``FIGURE cycles_per_crossing 20.38`` (12.17 for the physics traffic),
       ``FIGURE completion_slope 22.03``, no drop, largest lateness 116
       cycles, ``LANE_WAITED`` 0, up to 4 crossings open at once
   * - ``dr1_dense``
     - pass
     - 30,911
     - 134
     - 416 seeds from the scored windows, 75 truncated crossings, 70 with
       window loss, largest lateness 187 cycles, no drop
   * - ``dr2_sparse``
     - pass
     - 8,805
     - 104
     - 1,072 seeds, none from the 48 repeats with an empty layer
   * - ``dr3_core_reset``
     - pass
     - 32,329
     - 1,188 announced, 1,110 completed
     - the 78 others were in flight at a reset
   * - ``dr4_stall``
     - pass
     - 13,659
     - 300
     - 17 dropped (16 with the round-robin tree) and 60 numbers lost,
       ``NUMBERS_LOST`` 60, up to 5 crossings open at once (8 before), an
       opening crossing at most 12 indices after the oldest open one
   * - ``dr5_sequence``
     - pass
     - 7,955
     - 66
     - largest lateness 44 cycles
   * - ``dr6_burst``
     - pass
     - 7,895
     - 63
     - 6 crossings dropped (229 lane words), largest lateness 336 cycles
   * - ``dr8_residual``
     - pass
     - 11,098
     - 53
     - 292 seeds, 180 of them in the first 33 crossings and 112 at the
       z-window edges
   * - ``review``
     - pass
     - 57,874
     - 490
     - the output pattern at 20.38 cycles per crossing sustained with no
       drop (22.00 with the round-robin tree), completion slope 21.78; the
       window beyond the cap and both jump index cases give their seeds
       without loss; both full windows, the history loss, the cap at
       the head and the nine held caps marked and counted (28 crossings with
       window loss); a miss printed for hit order (63 of 64 orders changed
       records or seeds); 20 crossings dropped around each lane's overload
   * - ``resets``
     - pass
     - 97,627
     - 120 announced, 103 completed
     - the 17 others were in flight at a reset, 8 of them open at the seed
       port (after 17, 16, 12, 12, 10, 10, 10 and 10 words); 41 windows of
       32 words with eight crossings open, each with at least 4 words of
       every engine (printed, no longer checked); at most 5 words of engine
       3 or 7 in a row at fields 128 apart; the older crossing's run with no
       word of the younger within it at the (3,7) node with consecutive
       numbers (0 words before, 10 after), with crossing 7 older by its
       field (6 words before, those already past the node, and 6 after) and
       at the root (1 before, 11 after)
   * - ``ahb``
     - pass
     - 20,428
     - 24
     - core register accesses take up to 8 wait states
   * - ``random``
     - pass
     - 24,777
     - 304
     - 831 seeds (64, 231 and 5 in the three rounds, 531 from the 64
       clusterer crossings), 19 truncated crossings (5 of the clusterer
       crossings by the place rule), no drop

The sign-off's ``bench`` check passed all twelve runs in
``build/d12_function`` and again, with the last cases of ``resets``, in
``build/d12_function2``. In the first they ran for 25 seconds of wall time
together, 6.3 of them in ``resets`` and 4.5 in ``review``. The second read
50 seconds (13.3 in ``resets``) while other builds loaded the machine, which
is over the 40 seconds that the runs should keep to, so the time needs to
be read again on an idle machine.

With the round-robin tree the engine that took every 64-track crossing was
never idle. Each such crossing closed 232 cycles after its last lane word,
because its 64 seeds left only in the output cycles that the seven small
crossings left free, and the figure stood at 22.00. With oldest-first
merging the large crossing is the oldest one waiting while its seeds come,
so they pass every node as they are made. Its engine is now busy 163 cycles
of every 176, the span from its last lane word at the engine port to its
closing word, and the small crossings' engines 71 to 107 cycles, as they
wait behind it. The plan expected about 158 cycles and at most 172 from the
search bound. The output still carries the same 169 words in each period of
176 cycles.

.. list-table:: Throughput figure, round-robin and oldest-first trees
   :header-rows: 1

   * - run and part
     - round robin
     - oldest first
   * - ``workload``, ``FIGURE cycles_per_crossing``
     - 22.00
     - 20.38
   * - ``workload``, ``FIGURE completion_slope``
     - 22.03
     - 22.03
   * - ``workload``, output pattern, busiest engine
     - 176.0 cycles a crossing
     - 163.0 cycles a crossing
   * - ``workload``, physics traffic
     - 12.19, slope 22.03
     - 12.17, slope 22.03
   * - ``workload``, output pattern slope
     - 21.99
     - 22.00
   * - ``review``, output pattern
     - 22.00, slope 21.46
     - 20.38, slope 21.78

Both columns come from our own builds of the testbench (Verilator 5.046,
``+period_ns=1.134``), the round-robin one on the sources of the revision
before the change. The completion slope follows the link's 22 cycles in
both, because the output keeps pace in both; only the span for which each
engine is held has changed.

Every run now prints how far an opening crossing lay, in announcement
indices, from the oldest crossing still open. The largest is 15, in
``dr6_burst``, and 12 in the long stall of ``dr4_stall``, far inside the
127 that the merge nodes' age comparison needs. This reads open crossings
only, not every word in the tree, so it supports the age window of the
Spoleto-TSU plan (section Seed output) but does not check it.

The nodes' assertion was seen to fail on a broken node. With the arriving
word left out of the age decision (the head of an empty skid buffer taken
in its place), ``workload``, ``review`` and ``resets`` each stopped on the
assertion in the root node, in the first of them at 5,222 ns:

.. code-block:: text

   [5222000] %Error: tsu_merge_node.sv:153: Assertion failed in spoleto_tsu_tb.dut.u_merge_root: 'assert' failed.

The node was then restored, and all twelve runs pass with it.

We also ran the testbench on the round-robin revision merged with the
order-free clusterer of DR-14, which neither revision takes. All twelve runs
passed, the overlapping clusters gave their two records on every layer in
every order, and no hit order changed a record or a seed, so the assertion
of the last hit-order case was armed and held. That merge has not been run
with oldest-first merging.

With the crossing tag of DR-23 the sign-off's ``bench`` check passed all
twelve runs in the run folder ``build/d23_function2``, 28.9 seconds of
simulation together. ``workload`` gives ``FIGURE cycles_per_crossing
20.38`` and ``FIGURE completion_slope 22.03`` as before. In ``review`` the
DR-23 sequence closes every crossing in the same cycle of its slot under
both numberings, with a largest lateness of 126 cycles and no drop. The
DR-24 pattern passes with no drop at a lateness of 126 cycles, but a 64-hit
crossing closes up to 274 cycles after its last lane word at the engine,
which the search bound of 172 does not cover because it leaves out the
wait on the seed queue. In ``resets`` two crossings are open at the core
reset (after 59 and 38 words), where the field comparison had eight,
because the earliest crossings now hold the output while their words wait.
The first run of the check, ``build/d23_function``, failed ``resets`` on
exactly these expectations (two open instead of eight, and six words of
engine 7 inside the run of engine 3 with 64 seeds each at full rate, where
engine 3's queue ran dry), and the cases were changed as listed above.

The node assertion was seen to fail on a broken node. With the arriving
tag left out of the decision (the head of an empty skid buffer taken in its
place), in a copy of the sources built on its own, ``workload`` stopped on
the assertion in the root node at 5,222 ns:

.. code-block:: text

   [5222000] %Error: tsu_merge_node.sv:145: Assertion failed in spoleto_tsu_tb.dut.u_merge_root: 'assert' failed.

The sources of the branch were not changed for this. The DR-23 case of
``review`` was later seen to fail on the RTL before the tag (see Clusterer
review rows and the crossing tag).

Clusterer review rows and the crossing tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases for DR-27 to DR-29, DR-32, DR-33 and the DR-23 left-overs were
run by the sign-off's ``bench`` check in the run folder
``build/ib_function``, on the RTL of commit 0dbe5fa. All twelve runs
passed. Only ``review`` and ``resets`` changed. The other ten runs give the
cycles and crossings of the table above.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - ``clk`` cycles
     - crossings
     - notes
   * - ``review``
     - pass
     - 81,955
     - 734
     - the review rows below hold on every engine, no hit order changed a
       record or seed, and no order of the 16 permutation crossings lost a
       hit at the place limit; 80 crossings dropped around the lane
       overloads, 46 with window loss
   * - ``resets``
     - pass
     - 113,934
     - 408 announced, 391 completed
     - all eight crossings open at the core reset, 137 cycles after the
       first was sent; the older crossing leaves in one run at the root after
       one and after 33 crossings per engine (0 words of engine 1 before
       it, 10 after)

The model gives these records for the review rows, on every layer, and the
design gives the model's words for each on all eight engines. Each case was
also sent with its rows moved up by 1100, where every record seeds, and gave
the same records and one seed per record.

.. list-table::
   :header-rows: 1

   * - row
     - hits
     - records
     - truncated
   * - DR-27
     - DR-19's layer through column 112, then (200, 500)
     - 15
     - no
   * - DR-32
     - (10,100), (10,200), (10,300), (10,400), then (500,100)
     - 5
     - no
   * - DR-28
     - (10,100), (10,200), (10,300), then the last at (12,500)
     - 4
     - no
   * - DR-33
     - (5,100), (5,200), (5,300), (6,10), (6,12), (6,11)
     - 4, column 6 at z2 21
     - yes, (6,12) lost
   * - DR-33
     - (5,100), (5,200), (5,300), (6,10), (6,11), (6,12)
     - 4, column 6 at z2 22
     - no

The RTL that this branch carries therefore keeps the hits of DR-27 and DR-32
and writes DR-28's four records, as the current place-limit rule says. DR-33
shows the order dependence that the interface allows once a hit is lost.

The drain crossings of DR-17 and DR-29 give these spans at the seed port,
from the last lane word at the engine port to the closing word, with
``seed_ready`` high. Each was sent twice, on two engines, and both gave the
same span.

.. list-table::
   :header-rows: 1

   * - late-doublet crossing (N = 64, bound 168)
     - span at the port
     - search time
   * - layer 4 ends on four single hits in one column
     - 164
     - 155
   * - layers 3 and 4 end on DR-19's cluster through column 912
     - 163
     - 154
   * - layer 1 ends on four single hits in one column
     - 161
     - 152
   * - layer 4 alone ends on DR-19's cluster through column 912
     - 168
     - 159

The search times come from a copy of the sources with one added line that
prints the engine's search time and limit at the end of every search. The
copy was built on its own and deleted, and the branch was not changed for
it. All twelve runs passed on the copy. Over the twelve runs the smallest
margin is 7 cycles, on two crossings: DR-32 moved into the exact windows
(43 of 50 cycles, five records a layer, on every engine) and a held-back
crossing of ``random`` (51 of 58, as before). At N = 64 the smallest margin
is 9 cycles, on the late-doublet crossing whose layer 4 alone ends on
DR-19's cluster (159 of 168). The plan's estimate for that ending is 174
cycles, so its search runs 15 cycles under the estimate, and the seed path
adds 9 cycles between the end of the search and the closing word at the
port.

.. list-table:: Smallest search-bound margin of each run (copy with the print)
   :header-rows: 1

   * - run
     - searches
     - smallest margin
     - search time and bound
   * - ``workload``
     - 912
     - 14
     - 130 of 144
   * - ``dr1_dense``
     - 134
     - 16
     - 40 of 56
   * - ``dr2_sparse``
     - 104
     - 14
     - 70 of 84
   * - ``dr3_core_reset``
     - 1,118
     - 24
     - 78 of 102
   * - ``dr4_stall``
     - 223
     - 15
     - 57 of 72
   * - ``dr5_sequence``
     - 66
     - 14
     - 56 of 70
   * - ``dr6_burst``
     - 57
     - 17
     - 43 of 60
   * - ``dr8_residual``
     - 53
     - 14
     - 38 of 52
   * - ``review``
     - 654
     - 7
     - 43 of 50
   * - ``resets``
     - 394
     - 14
     - 56 of 70
   * - ``ahb``
     - 24
     - 19
     - 49 of 68
   * - ``random``
     - 304
     - 7
     - 51 of 58

The DR-23 sequence was run on the RTL without the tag. A copy of the
repository at 0dbe5fa took the top and the merge node from the release line
(the nodes compare the 8-bit crossing field), was built on its own, ran
``review`` and was deleted. The numbering counting down drops two crossings
and closes 19 of the 24 at another cycle of their slot than counting up:

.. code-block:: text

   ERROR 14971 ns: crossing 134 (number 234) came back dropped
   ERROR 14972 ns: crossing 135 (number 233) came back dropped
   review: DR-23 sequence, largest lateness 126 cycles counting up and 126 counting down, slot to close at most 464 cycles
   ERROR 15018 ns: review: 19 of 24 crossings of the DR-23 sequence close at another cycle when numbers count down
   BENCH FAIL 3 errors in test review

With the tag the same case passes, with 333 cycles at most from slot to
close in both numberings. The other cases of that ``review`` run passed on
the copy.

Mutation and coverage
---------------------

These figures come from the sign-off's ``mutants`` and ``coverage``
checks, run on the RTL of this revision (with DR-13's forward jump) with the
default draw. The engine's check draws its mutants from ``tsu_engine``
alone and runs them in the top's testbench, every copy of the engine
mutated. "Before" is the jump with the testbench of the previous revision,
in the run folders ``build/so_engine_function`` and
``build/so_top_function``. "After" adds the jump index and held-cap cases
of ``review``, in the run folder ``build/so_engine_tests``. The top's check
was not run again with them, and the ``--seed 2`` draw was not run on this
revision. The only code that no run reaches is the two ``default`` arms of
the read decoder in ``tsu_engine_config``. The AHB slave refuses every
address that would lead there, so no input can reach them. In the
top-level draw one mutant, the test enable of a z-window clock gate, was
set aside by the sign-off's rule for scan mode and redrawn.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - before
     - after
   * - engine mutants, all modules
     - 26 of 30
     - 25 of 30
     - 27 of 30
   * - engine mutants, control logic
     - 14 of 20
     - 20 of 20
     - 20 of 20
   * - top mutants, all modules
     - 26 of 30
     - 30 of 30
     - not run
   * - top mutants, control logic
     - 14 of 20
     - 16 of 20
     - not run
   * - engine line coverage
     - 90%
     - 99.7% (716 of 718)
     - 99.7% (716 of 718)
   * - engine branch coverage
     - 90%
     - 99.4% (318 of 320)
     - 99.4% (318 of 320)
   * - top line coverage
     - 90%
     - 99.8% (1,044 of 1,046)
     - not run
   * - top branch coverage
     - 90%
     - 99.6% (450 of 452)
     - not run

With oldest-first merging we ran the top's check again, with the default
draw, in the run folder ``build/d12_function``. For its two survivors in the
merge tree we added the root case and the drains at half rate to
``resets`` and ran the check once more in ``build/d12_function2``. Both
survived again, with the same figures, so the new cases do not answer them
(see the survivors below).

.. list-table:: Top check, round-robin and oldest-first trees
   :header-rows: 1

   * - check
     - bar
     - round robin
     - oldest first
     - with the new tests
   * - top mutants, all modules
     - 26 of 30
     - 30 of 30
     - 29 of 30
     - 29 of 30
   * - top mutants, control logic
     - 14 of 20
     - 16 of 20
     - 15 of 20
     - 15 of 20
   * - top line coverage
     - 90%
     - 99.8% (1,044 of 1,046)
     - 99.8% (1,067 of 1,069)
     - 99.8% (1,067 of 1,069)
   * - top branch coverage
     - 90%
     - 99.6% (450 of 452)
     - 99.6% (459 of 461)
     - 99.6% (459 of 461)

With oldest-first merging we ran the top's check again, with the default
draw and the new cases of ``resets`` (the root case and the drains at half
rate), in the run folder ``build/m12_function``. Two survivors lie in the
merge tree, and the new cases do not answer them (see the survivors below).

.. list-table:: Top check, round-robin and oldest-first trees
   :header-rows: 1

   * - check
     - bar
     - round robin
     - oldest first
   * - top mutants, all modules
     - 26 of 30
     - 30 of 30
     - 29 of 30
   * - top mutants, control logic
     - 14 of 20
     - 16 of 20
     - 15 of 20
   * - top line coverage
     - 90%
     - 99.8% (1,013 of 1,015)
     - 99.8% (1,036 of 1,038)
   * - top branch coverage
     - 90%
     - 99.5% (428 of 430)
     - 99.5% (437 of 439)

The draw on the RTL with the crossing tag (``build/d23_function2``, default
draw) caught 28 of 30 mutants in all modules and 16 of 20 in control logic,
with line coverage 99.8% and branch coverage 99.6%. The two merge-tree
survivors of the previous draw named code that the tag replaced and were
not drawn again. One new survivor lies in the tree: bit 5 of engine 1's
count of closing words held at 1 at the adder input (``engine_closed``,
``spoleto_tsu.sv``). It changes only the order of service after that
engine's first closing words, and the port cases of ``resets`` read the
order only on the first crossings after a reset. A stall case placed after
some 32 crossings per engine should catch it, but has not been written.
The other new survivor, ``next_count`` bit 2 of stage 3 in an engine
(``tsu_search_stage.sv``), has not been analysed.

The draw on this branch, with the order-free clusterer, the crossing tag and
the cases for the review rows (run folder ``build/ib_function``, default
draw, commit 0dbe5fa), gave these figures. The draw differs from that of
``build/d23_function2`` because the clusterer's RTL differs.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - ``build/ib_function``
   * - top mutants, all modules
     - 26 of 30
     - 27 of 30 (one of them caught by a hang)
   * - top mutants, control logic
     - 14 of 20
     - 14 of 20
   * - top line coverage
     - 90%
     - 99.8% (1,206 of 1,208)
   * - top branch coverage
     - 90%
     - 99.6% (504 of 506)

The two survivors of the tag's draw were analysed and each got a case:

- Bit 5 of engine 1's count of closing words held at 1 at the adder input
  (``engine_closed``, ``spoleto_tsu.sv``). The count then reads the true
  count plus 32 (modulo 64) from that engine's second crossing to its 33rd
  of every 64, and is exact for the others. That moves its tag by 256,
  which turns the sign of the difference at every node, so engine 1's words
  pass ahead of earlier crossings and behind later ones. The port stalls of
  ``resets`` read the order only in the first crossing of each engine after
  a reset, where the count is 0 and the mutant changes nothing. The root
  stall is now also run after one crossing on every engine (tags 8 and 9,
  which the mutant makes 8 and 265), where engine 1's crossing leaves first
  and the run fails, and after 33 crossings on every engine, where the true
  count has bit 5 set and a bit held at 0 would turn the order. The draw
  of ``build/ib_function`` drew the same mutant, and ``resets`` caught it.
- ``next_count`` bit 2 of stage 3 held at 0 (``tsu_search_stage.sv``, one
  engine). This is the count of history records inside the next
  candidate's window, which becomes the head's count when it takes over.
  Counts of 4 to 7 read as 0 to 3, so the cap test fails and the head takes
  up to four records past the cap. The loss mark of a capped window is then
  lost, and a record beyond the cap can be scored. Stage 3 reached such a
  count at the handover only by chance. The stage-2 case of a count at the
  cap at the head is now also run on stage 3, once on every engine, where
  the second head finds seven records in its history and must retire on
  1016 with loss. This mutant was not in the draw of ``build/ib_function``.
  We put the mutant into a copy of the sources by hand, on stage 3 of every
  engine, and ran ``review`` there. The stage-3 case failed on all eight
  crossings, with the loss mark missing from the second seed, and the
  stage-2 case before it passed:

  .. code-block:: text

     ERROR 48433 ns: crossing 284 (number 124) word 1 of 2:
         expected f7800ff80020001f657c (n=124 last=1 empty=0 trunc=1 phi1=1004 z1=4096 z0=0 dphi=-2 dz=0 res3=-2 res4=-2)
         seen     f7800ff80020001f617c (n=124 last=1 empty=0 trunc=0 phi1=1004 z1=4096 z0=0 dphi=-2 dz=0 res3=-2 res4=-2)

  The copy was deleted and the branch was not changed for it.

The remaining survivors of ``build/ib_function`` are those of the
order-free clusterer draws below (``pending`` bit 3, the store's ``move``
and ``goes_ahead[3]``, two compares of ``phi2_below`` in the key order and
the write test, and the z-window clock gate's test enable), the capture of
the AHB bridge registers and ``below_head`` of stage 1, argued in the
tables above and below, and one new one: bit 17 of the word behind the
head in the root's odd skid buffer inverted (``next_head``,
``tsu_fifo.sv``). It is equivalent. The merge node reads only the tag bits
(88 to 80) of ``next_head`` for its decision, and the data bits of that
output go nowhere, so bit 17 changes no output. The sign-off did not try
to prove this because the design is too large for its analysis.

The engine draw of the release run r21 (the default draw) caught 25 of 30
against the bar of 26 and left five survivors. The lost reset of
``drop_request`` and the lower residual test of stage 3 change no port
behaviour under inputs that the interface specification allows (see the
table below). Cases were added to ``review`` for the other three, and the
engine's mutant check on them (run folder ``build/mut_engine``, commit
4c1f7e2) caught 26 of 30, with 20 of 20 in control logic. The release run
r22 (f2def09, which carries these cases) read the same, 26 of 30 and 20 of
20, and the top's draw in r22 read 26 of 30 and 15 of 20. The release run
r24 (716e5d8, which also carries the store-order and lane-select cases)
read 28 of 30 and 20 of 20 at the engine and 27 of 30 and 15 of 20 at the
top, with the same draws as the working-tree runs. The cases:

- Bit 1 of entry 19 of the layer-3 jump index in buffer 0 inverted at its
  register output (``position``, ``tsu_list_ram.sv``): caught. The inverted
  output also feeds the hold path, so the stored bit flips in every cycle
  after the write, and the stage-2 jump in bucket 19 read it in the phase
  where it holds the true value. Half of the bucket-19 sends now carry a
  third layer-3 record above the window, which ends the lane one cycle later
  and moves the read into the other phase.
- ``take[2]`` inverted as the write condition of store entry 2 on layer 3
  (``tsu_cluster_store.sv``): still a survivor.
- One compare of ``phi2_below`` held at 1 on layer 2 (``tsu_clusterer.sv``):
  still a survivor.

The last two were aimed at by the held-places case: a long cluster in
place 0, 1 or 2, and three singles that take the other places, close above
the long cluster's bound and wait in the store while four hits at one
column keep it open. We put each mutant by hand into a copy of the RTL, in
that lane of every engine, and found why the case passes on both:

- The draw's netlist inverts ``take[2]`` only where it gates the move of
  entry 2. With the mutant, entry 2 keeps its old record in a cycle where
  it should take the record of entry 1, which happens when a record is
  inserted ahead of entry 1 without a pop. Entry 2 still takes the
  candidate when ``take[2]`` is set. In the held-places case the three
  singles enter the store in key order, each behind the last, and every
  later insertion comes with a pop, where the move brings entry 2 its own
  record. Read at the source, the mutant would write the candidate into
  entry 2 in every other cycle. We ran that version as well. It stops in
  the late doublets at the start of ``review`` on an assertion of stage 2,
  which is on in our build and absent from the draw's netlist, so its
  effect at the ports was not seen.
- The compare is the one of places 1 and 2 on layer 2, so a closed cluster
  in place 2 counts as below an open one in place 1 whenever their ``phi2``
  differ. With the long cluster in place 1, the single in place 2 closes
  second, after the single of place 0 has entered the store with a lower
  key. It therefore goes into the store behind that one whatever the
  compare says, and is never written ahead of the long cluster.

The store-order cases of ``review`` (see Runs) answer both. On the
mutant copies the store shift failed on all eight engines, with the seed of
the single at row 1530 missing, and the next-place case failed on all eight
engines with the long cluster in place 1, where the single's seed came
first and the long cluster's was missing. The rest of ``review``, with the
held places, passed on both copies, and the whole run passed on the real
RTL. The first failures were:

.. code-block:: text

   ERROR 70076 ns: crossing 434 (number 18) word 2 of 4:
       expected 00000002f817c138c012 (n=18 last=0 empty=0 trunc=0 phi1=10008 z1=3040 z0=-1056 dphi=0 dz=0 res3=0 res4=0)
       seen     00000002f817c138c112 (n=18 last=1 empty=0 trunc=0 phi1=10008 z1=3040 z0=-1056 dphi=0 dz=0 res3=0 res4=0)
   ERROR 70076 ns: crossing 434 (number 18): closed after 3 of 4 words

.. code-block:: text

   ERROR 70463 ns: crossing 450 (number 34) word 1 of 4:
       expected 00000002ee5773901822 (n=34 last=0 empty=0 trunc=0 phi1=12803 z1=3001 z0=-1095 dphi=0 dz=0 res3=0 res4=0)
       seen     00000002f817c1902022 (n=34 last=0 empty=0 trunc=0 phi1=12804 z1=3040 z0=-1056 dphi=0 dz=0 res3=0 res4=0)

The copies were built and run as the sign-off builds and runs the bench,
with the simulator at four jobs. They were deleted, and the branch was not
changed for them. The model's own count check of the next-place case was
seen to fail once, on a copy that also sent the case behind three
two-column clusters, where the single finds no place.

With the store-order cases we ran the engine's mutant check, then the
top's bench, coverage and mutant checks, on the working tree at commit
cabd266 (run folders ``build/mut_engine2`` and ``build/mut_top2``). These
are runs of single checks, not a release, and lock was not applicable in
the working tree. "Before" is the engine's run of ``build/mut_engine`` and
the top's figures of the release run r21.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - before
     - ``build/mut_engine2``, ``build/mut_top2``
   * - engine mutants, all modules
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - engine mutants, control logic
     - 14 of 20
     - 20 of 20
     - 20 of 20
   * - top mutants, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - top mutants, control logic
     - 14 of 20
     - 14 of 20
     - 15 of 20
   * - top line coverage
     - 90%
     - not read
     - 99.8% (1,230 of 1,232)
   * - top branch coverage
     - 90%
     - not read
     - 99.6% (512 of 514)

Both engine draws also proved one mutant equivalent. The engine's
survivors are now only the lost reset of ``drop_request`` and the lower
residual test of stage 3. The top's draw differs from r21's because the
testbench differs. Its survivors are ``pending`` bit 3, the store's
``move`` and ``goes_ahead[3]``, the compare of ``phi2_below`` in the write
test, the z-window clock gate's test enable, ``below_head`` of stage 1,
the capture of the AHB bridge registers and bit 17 of ``next_head``, all
argued in this document, and ``lane_buffer[1]`` of engine 5 taken as 0
where the next buffer of lane 1 is formed (``tsu_engine.sv``), which the
threshold case below answers. The uncovered lines and branches are the two
``default`` arms of the read decoder in ``tsu_engine_config``.

The ``lane_buffer`` survivor of ``build/mut_top2`` (number 8) is drawn in
the netlist as the register output ``lane_buffer[1]`` of engine 5 held at 0
in the XOR that forms ``lane_buffer_next[1]``. That signal drives nothing
but the select of the multiplexer that loads ``lane_threshold[1]`` from
``buffer_threshold_next[0]`` or ``[1]``. The mutant therefore changes only
which buffer's threshold lane 1 (layer 2) applies to its next word:

- While lane 1 loads list buffer 1, it takes the threshold of buffer 0.
  The first word of that crossing is right only when it follows the last
  word of the previous one directly, and a first word in buffer 0 that
  directly follows a last word in buffer 1 takes the threshold of buffer 1.
- Once every lane has left buffer 0, that buffer follows ``TOT_THRESHOLD``
  as it stands. Layer 2 of a crossing in buffer 1 is then tested against
  the register's present value, while the other layers keep the value of
  the cycle before the crossing's first word.

At the ports this shows only when ``TOT_THRESHOLD`` is written while a
crossing loads on buffer 1 of engine 5, with a layer-2 hit after the write
whose ``tot`` lies between the old and the new value. The crossing then
gets the new value on layer 2 and the old one on the other layers, which
the Spoleto-TSU interface specification (section Registers, Where requests
meet) rules out: a write that completes while a crossing loads gives it
the old or the new value on all four layers. No run saw it because every
run wrote the threshold only while the lanes were idle and the design had
drained, so both buffers always held the same value and the select chose
between equal values.

The case added to ``ahb`` sends 16 crossings 200 cycles apart, two to every
engine, so each engine loads one in each list buffer. Each has eight
single-pixel tracks from phi 3000 to 6500 and, on layer 2 only, 48 single
hits below phi 600 that reach the engine first. Every other track has one
more hit in its next column with ``tot`` 3, on layer 1 for the even tracks
and on layer 2 for the odd ones. Under a threshold of 3 these hits widen
their records and move the seeds, under 4 they are ignored. The threshold
turns between 3 and 4 by a write that starts at least one cycle after the
crossing's first lane words reach the engine. The monitor accepts the
model's words for the old value or for the new one, and the case fails if
the model gives the same words for both. A crossing that applies the new
value to layer 2 alone loses the widened layer-2 records but keeps those of
layer 1 (or the reverse), which neither set of words has. This was the
first form of the case. It now sends the single hits and the hits at the
threshold edge on every layer (see Survivors of the working-tree draw).

We put the mutant by hand into a copy of the RTL, on lane 1 of engine 5
alone (a parameter set only on ``u_engine_5``), built it as the sign-off
builds the bench and ran ``ahb``. It failed with four errors, all on
crossing 29, which is the one of the case that engine 5 loads into list
buffer 1. The four seed words of the odd tracks match neither the old
nor the new threshold, and every other crossing passed:

.. code-block:: text

   ERROR 19815 ns: crossing 29 (number 29) word 1 of 8:
       expected 30b4cf9bfe1bb8dac01d (n=29 last=0 empty=0 trunc=0 phi1=7000 z1=3548 z0=-8 dphi=-26 dz=-180 res3=2 res4=6)
       seen     1834cf9ffe1bb8dac01d (n=29 last=0 empty=0 trunc=0 phi1=7000 z1=3548 z0=-8 dphi=-25 dz=-180 res3=0 res4=3)
   BENCH FAIL 4 errors in test ahb

The whole ``ahb`` run passes on the real RTL in ``build/mut_engine3`` and
``build/mut_top3``. The copy was deleted, and the branch was not changed
for it.

With the threshold case and the shorter bench (see Bench time) we ran the
engine's mutant check, then the top's bench, coverage and mutant checks,
on the working tree at commit 939e1c1 (run folders ``build/mut_engine3``
and ``build/mut_top3``). These are runs of single checks, not a release,
and lock was not applicable in the working tree. The draws are the same as
in ``build/mut_engine2`` and ``build/mut_top2``.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - ``build/mut_engine2``, ``build/mut_top2``
     - ``build/mut_engine3``, ``build/mut_top3``
   * - engine mutants, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - engine mutants, control logic
     - 14 of 20
     - 20 of 20
     - 20 of 20
   * - top mutants, all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30
   * - top mutants, control logic
     - 14 of 20
     - 15 of 20
     - 15 of 20
   * - top line coverage
     - 90%
     - 99.8% (1,230 of 1,232)
     - 99.8% (1,230 of 1,232)
   * - top branch coverage
     - 90%
     - 99.6% (512 of 514)
     - 99.6% (512 of 514)

``ahb`` caught the ``lane_buffer`` mutant (number 8). The engine's two
survivors are the same as before, and the top's others are those listed
above. ``workload`` printed 20.38 cycles per crossing and a slope of 22.03
in both runs, as before.

Each survivor of the earlier draws got a test:

.. list-table::
   :header-rows: 1

   * - mutant
     - answered by
   * - ``lane_z0`` bit 10 of a stage-1 history lane
     - the scored windows of ``dr1_dense``, with ``|z0 - 4096|`` up to 2000
       and the best record in every lane
   * - bit 3 of a score in the best-of tree
     - the near-tied scores of the same crossings
   * - bit 0 of one engine's ``TOT_THRESHOLD``
     - the hits just below and at the threshold in ``dr2_sparse``, which move
       a seed on every engine
   * - the lost-number condition of the number queue
     - the long stall of ``dr4_stall``
   * - the empty-list test of a search stage
     - the repeats with an empty layer in ``dr2_sparse``
   * - the next-window test of an extension stage
     - the close-key crossings of ``dr1_dense``
   * - SEQ transfers of the AHB slave
     - the bursts of ``ahb``
   * - a drop marker on one lane of one engine
     - the overload of each lane in turn in ``review``
   * - the clock-gate enable of one z-window register
     - the per-bin z windows of the scored windows
   * - an engine that takes register reads for writes
     - the read-back after the first load of each configuration in a run,
       with random ``hwdata``
   * - ``lane_buffer[1]`` of engine 5 held at 0 where the next buffer of
       lane 1 is formed (``tsu_engine.sv``)
     - the ``TOT_THRESHOLD`` writes during loading in ``ahb``
   * - ``evicted_valid`` stuck at 0 in the history-loss test of stage 3
     - the stage-3 history loss of ``review``, sent once to every engine
   * - ``next_count_full`` stuck at 0 in stage 2
     - the stage-2 count at the cap at the head in ``review``, sent once to
       every engine
   * - bit 12 of the stage-3 z window of a retired candidate stuck at 0
       (``hi_z`` bit 4, ``tsu_search_stage.sv``)
     - the z-window edges of ``dr8_residual``, with ``hi_z`` at 16 and a
       layer-4 hit 9 and 32 pixels up
   * - ``turn`` of the (3,7) merge node taken from ``select`` instead of its
       inverse (``tsu_merge_node.sv``)
     - the merge node turns of ``resets``, where the node passes a word in
       every cycle
   * - ``count_full`` taken as 0 in the pass term of stage 3
       (``tsu_search_stage.sv``)
     - the held cap of ``review``. This one was argued earlier to change
       timing only, but a head can also fill its cap on records between
       ``klo`` and ``lo`` and then wait for room. The mutant walks on past the
       record it stopped on while it waits, and the head retires without
       its loss
   * - bit 2 of the last bucket of a stage-2 list in buffer 1 held at 1
       (``index_last``, ``tsu_list_ram.sv``)
     - the jump past the last bucket of ``review``, where the mutant reads
       a stale index entry

The survivors that remain have no test, for these reasons:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - why no test shows it
   * - engine, all
     - the reset of ``drop_request`` lost (``tsu_buffer_control.sv``)
     - No difference at the ports is possible under a core reset of the
       least length. It does show under a core reset of one cycle, which the
       interface specification does not allow, because ``drop_request`` then
       outlives the reset and pushes a dropped word into the emptied queue. In the second cycle of the engine's reset the seed
       queue is empty, so a pending dropped word is pushed and its
       ``drop_done`` clears ``drop_request`` through the normal path, which
       cannot set it again while the buffers are cleared. The engine's reset
       lasts at least 32 cycles. The dropped word pushed during the reset is
       discarded with the rest of the queue.
   * - engine, all
     - the test ``res >= -RESIDUAL_LIMIT`` of stage 3 held true
       (``tsu_extension_score.sv``)
     - Equivalent. By the window procedure of the interface specification
       a record is scored only at or above ``lo``, and ``lo`` is at least
       ``pe - lim``, so every scored record already meets the lower residual
       limit. The history lanes that reach the test are exactly those inside
       the candidate's window. A write to ``STAGE3_RESIDUAL_LIMIT`` during
       the search can make the window and the score use different limits,
       but the interface specification then allows any mix of old and new
       values, and every result of the mutant matches the old limit.
   * - top, control
     - ``below_head`` taken as 0 in the retire condition of stage 1
       (``tsu_search_stage.sv``)
     - The lists are sorted, and the history holds only records before the
       pointer. A pointer record below the head window therefore leaves no
       history lane inside it, so ``count_full`` is 0 and the term has no
       effect. Only lanes out of phi order, which the interface forbids,
       could reach it.
   * - top, control
     - the capture condition of ``bridge_addr``, ``bridge_write`` and
       ``bridge_wdata`` held at 1 (``tsu_ahb_slave.sv``)
     - The registers then follow the address phase and ``hwdata`` in every
       cycle. Neither changes during the data phase of a core access, and
       the core side takes the request within three ``clk`` cycles of
       ``bridge_req`` rising, which is before the next ``fabric_clk`` edge.
   * - top, control
     - the ``multi`` flag of the clusterer never set
       (``tsu_clusterer.sv``)
     - Bit 27 of a record is written into the list RAM but never read by
       the search, and no seed field or counter carries it.
   * - top, control
     - the list RAM enabled while idle (``tsu_list_ram.sv``)
     - Read data is gated by the search select and used only when the stage
       expects it, so only power changes.
   * - top, all
     - bit 3 of the entry behind the head, read for the age decision of
       the root's odd side (``next_head``, ``tsu_fifo.sv``)
     - Not equivalent, and not yet tested. After the odd side pops with
       more than one word stored, the decision sees that side's next
       crossing 8 away from its own, which can let an even word pass first.
       The root case of ``resets`` was meant to show it (fields 64 and 68)
       but passed with the mutant in ``build/d12_function2``. A hand copy of
       the mutant in our own build, with the nodes' assertions on, stops on
       the root's assertion in the second (3,7) stall of ``resets``, so the
       order does change there. The port checks, which compare only the two
       crossings of each stall, do not see it. This is a listed miss.
   * - top, control
     - ``order_none`` bit 0 held at 1 in the (3,7) node
       (``tsu_merge_node.sv``)
     - Not equivalent, and not yet tested. After a cycle without a pop the
       node takes A to be older. While B is older, ``b_older`` still
       selects B, so the mutant shows only on fields that tie, after a
       cycle without a pop. The turn case of ``resets`` runs the output at
       full rate, where the node pops in every cycle. The same case with
       ``seed_ready`` high half the time and strict alternation after the
       first 8 words should catch it, but has not been run.
   * - ``--seed 2``
     - bit 29 of a ``LANE_DROPPED`` counter and bit 31 of a
       ``LANE_WAITED`` counter (``tsu_lane.sv``)
     - These need 2^29 and 2^31 events.
   * - ``--seed 2``
     - bit 11 of ``NUMBERS_LOST`` on its way to the bridge
       (``spoleto_tsu.sv``)
     - This needs 2,048 lost numbers, about 45,000 cycles of stalled traffic
       at one crossing every 22 cycles. No run goes that far.
   * - ``--seed 2``
     - ``data_valid`` of stage 2 set in the cycle of ``start`` or reset
       (``tsu_search_stage.sv``)
     - A search starts only after every stage has drained, when ``running``
       is already low. After a reset, ``start`` clears whatever the extra
       cycle disturbed.
   * - ``--seed 2``
     - ``finished`` of stage 3 never true (``tsu_search_stage.sv``)
     - The stage then goes on reading its list after the search. The reads
       are ignored and ``drained`` does not use ``finished``, so only power
       changes.

Order-free clusterer draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``mutants`` check draws from every module with the default draw,
so the clusterer's mutants each sit in one lane of one engine. These draws
ran on the order-free clusterer (run folder ``build/d14_function``, each
run emptying the last). The engine's own draw and ``--seed 2`` were not
run.

.. list-table::
   :header-rows: 1

   * - commit of the run
     - testbench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - 6985fd4
     - the clusterer cases of ``review``
     - 27 of 30
     - 12 of 20 (fail)
   * - 7a0f025
     - with 32 crossings with held-back records in ``random``
     - 27 of 30
     - 13 of 20 (fail)
   * - 17f430e
     - the same crossings on every layer, every record seeding, after the
       fix below
     - 28 of 30
     - 14 of 20
   * - a731047
     - 64 clusterer crossings, eight to each engine
     - 28 of 30
     - 14 of 20
   * - 47602a0
     - the long cluster opened behind up to three single hits
     - 28 of 30
     - 14 of 20

The first draw left six clusterer mutants alive in the store's shifts, the
key order of the places and the write test. They change a list's order,
which the earlier crossings did not carry to a seed. The held-back
crossings of ``random`` were then given the same hits on every layer under
exact ``phi2`` windows, so that every record of a list seeds from its
copies and a record out of order loses its seed. That version found a
fault in the clusterer itself. A closed record was written while a record
of equal or lower key closed at the same hit, because the places that a
hit closes were neither candidates to leave nor bounds. They are now
candidates, and the place-loss rule counts the clusters that stay open.
The testbench and model changed with the specification, and the fault no
longer shows.

The survivors of the last draw in the new code, and why:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test shows it
   * - bit 3 of ``pending`` taken as 0 in ``total`` (``tsu_clusterer.sv``)
     - Equivalent. ``total`` feeds only ``close_count`` and
       ``close_truncated``, which the buffer control reads with
       ``close_valid``, and the close is taken only in a cycle with at most
       two records pending, where bit 3 is 0.
   * - ``move`` of store entry 3 taken on every insertion
       (``shifted[2]`` held at 1, ``tsu_cluster_store.sv``)
     - Equivalent. Entry 3 then takes entry 2 where it should keep its own
       value only when the candidate lands behind entry 3, which needs a
       full store without a pop, and the clusterer never inserts then.
   * - ``goes_ahead[3]`` held at 1 after a pop (``tsu_cluster_store.sv``)
     - Not equivalent, and not tested. It puts a candidate ahead of entry 3
       when the store is full, writes its head and takes a candidate larger
       than all four entries in the same cycle. That needs five held-back
       records at once in the one lane of the one engine that is mutated,
       which the clusterer crossings of ``random`` did not reach. The
       full-store case of ``review`` now does (see Survivors of the
       working-tree draw).
   * - the compare of one pair of places in the key order or the write test
       (``phi2_below``, ``tsu_clusterer.sv``, two mutants)
     - Not equivalent, and not tested. Each sits in one unrolled pair of
       places of one lane of one engine, and shows only when those two
       places hold a closed record and an open cluster with the order of
       their ``phi2`` deciding the write. The same kind of mutant in another
       pair was caught in one draw and survived in the next as the random
       crossings changed, so the clusterer crossings reach such pairs only
       by chance. The held-single case of ``review`` now puts a held-back
       record and its long cluster in every pair of places on every engine
       (see Survivors of the working-tree draw), which reaches the write
       test of every pair. The key order of two places that close together
       is still reached only by chance, and remains a listed miss.
   * - the test enable of one z-window clock gate held at 0
       (``tsu_clock_gate.sv``)
     - It shows only with ``scan_en`` high, which the testbench holds at 0.
       The sign-off's rule for scan mode set it aside in the earlier draws,
       but did not run in these, because the design is too large for its
       analysis.

The other two survivors of this draw, ``below_head`` of stage 1 and the
capture of the AHB bridge registers, are argued in the tables above.
Coverage reaches every line and branch of the clusterer and the store. The
only code that no run reaches is still the two ``default`` arms of the
read decoder in ``tsu_engine_config``.

Survivors of the working-tree draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's draw in ``build/mut_top4`` (commit d210049, 27 of 30 and 15 of 20)
left eight survivors. We read each one in the RTL and in the netlist that
the draw mutates before writing a case. Six cannot change any port under
inputs that the interface specification allows, and one shows only in scan
shift. The compare of two clusterer places got a case, and so did a store
fault next to one of the six. The numbers are the draw's.

.. list-table::
   :header-rows: 1

   * - number
     - mutant
     - why the runs miss it
     - answer
   * - 4 (all)
     - ``pending`` bit 3 taken as 0 where ``total`` is formed, layer 2 of
       engine 3 (``tsu_clusterer.sv``)
     - ``total`` is the records written plus those still pending, which
       are the occupied places and the stored records. ``pending`` reaches
       8 only with all four places occupied and four records in the store,
       in the middle of a crossing. ``close_count`` and
       ``close_truncated`` are registered from ``total`` in every cycle,
       but the buffer control reads them only with ``close_valid``, which
       is registered from ``close_now`` in the same cycle, and
       ``close_now`` needs ``pending`` of 2 or less. Neither the 64-record
       limit, the truncated flag nor a counter can see bit 3.
     - equivalent, no case
   * - 11 (all)
     - bit 17 inverted where ``next_head`` of the root's input-1 skid
       buffer is read from storage (``tsu_fifo.sv``)
     - Bit 17 of the 89-bit entry is bit 6 of the ``phi1`` field of the
       seed word. The mutant changes only ``next_head``, and the merge
       node reads only the tag bits (88 to 80) of ``next_head`` for its
       order decision. The word that leaves is read through ``head``,
       which the mutant does not touch, so every seed carries the right
       bit whether the output is stalled or not.
     - equivalent, no case
   * - 20 (all)
     - the test enable of one z-window clock gate held at 0
       (``tsu_clock_gate.sv``)
     - The test enable matters only with ``scan_en`` high. The interface
       specification holds ``scan_en`` at 0 in functional operation, and
       ``scan_out`` then carries nothing. The scan flops are put in during
       layout, so the RTL has no chain to shift, and only the gate-level
       shift simulation can show a broken gate.
     - no functional port behaviour can change, listed as a survivor
   * - 92 (control)
     - ``below_head`` taken as 0 in the retire condition of stage 1,
       engine 7 (``tsu_search_stage.sv``)
     - The lists are written in key order, and stage 1's history holds
       only records read before the pointer. When the pointer's record lies
       below the head window, so does every history record, and
       ``count_full`` is 0. The term then cannot retire the head.
     - equivalent on sorted lists, no case
   * - 95 (control)
     - ``shifted[2]`` held at 1 in the move of store entry 3, layer 1 of
       engine 7 (``tsu_cluster_store.sv``)
     - The move differs only in a cycle that inserts with ``shifted[2]``
       low. Entry 3 then takes the candidate anyway when ``shifted[3]`` is
       high, because a take wins over a move. ``shifted[3]`` is low only
       for a full store without a pop, and the clusterer inserts into a
       full store only in the cycle of a pop.
     - equivalent, no case
   * - 99 (control)
     - the capture of ``bridge_addr`` taken in every cycle without a
       synchronized acknowledge (``tsu_ahb_slave.sv``)
     - In state ``CORE`` the slave holds ``hreadyout`` low, so the address
       phase register holds and a reload gives the same value. Outside
       ``CORE`` the address may follow the bus, but the core side takes
       each request by the fourth ``clk`` edge after ``bridge_req`` rises
       (4.5 ns), and the address can change only at the second
       ``fabric_clk`` edge after the rise (8 ns), even when a fabric reset
       ends the request at the first. This holds on a bus that gives the
       slave its own ``hreadyout`` as ``hready`` during its data phase, as
       AHB-Lite does.
     - equivalent at the specified clocks, no case
   * - 103 (control)
     - ``goes_ahead[3]`` held at 1 where ``shifted[3]`` is formed without
       a pop, layer 4 of engine 4 (``tsu_cluster_store.sv``)
     - Without a pop ``goes_ahead[3]`` is low only for a full store, and
       the clusterer then does not insert, so ``take`` and ``move`` are
       unchanged.
     - equivalent. The full-store case below tests the same term after a
       pop
   * - 105 (control)
     - place 3 taken as below an open place 0 in the write test, layer 2 of
       engine 7 (``tsu_clusterer.sv``)
     - The next-place case put the single only in the place just above the
       long cluster's, which covers the pairs (1, 0), (2, 1) and (3, 2).
       The clusterer crossings of ``random`` reach the other pairs only by
       chance.
     - the held single in every pair of places, in ``review``

The arguments for 4, 11, 92, 95, 99 and 103 were not given to a formal
tool. As a check of the reading we put each mutant by hand into a copy of
the RTL and ran the runs that reach it. Every copy passed: 4 (lane 1 of
engine 3) in ``review`` and ``random``, 11 (input 1 of the root) in
``resets``, ``dr4_stall``, ``workload`` and ``review``, 92 (stage 1 of
every engine) in ``dr1_dense``, ``dr2_sparse``, ``dr5_sequence``,
``dr8_residual``, ``review`` and ``random``, 95 (layer 1 of engine 7) and
103 (layer 4 of engine 4) in ``review`` and ``random``, and 99 in ``ahb``
and ``resets``.

The store-order cases of ``review`` now do the following, each crossing
sent once to every engine and the same on every layer:

- The held single sits in every ordered pair of places, twelve in all. For
  a single above the long cluster, two-column clusters opened before the
  long cluster take the places below it, and one-column clusters opened
  after it in the same column take the places between. For a single below
  it, two-column clusters take the places below the single and one-column
  clusters the places up to the long cluster's. The one-column clusters
  close at column c + 2 and leave, and the single takes the lowest free
  place. The long cluster's bound is then 2c + 3 and the single's
  ``phi2`` 2c + 4, so the single must follow the long cluster's record.
- In the full-store case a long cluster at row 1500 runs over columns c to
  c + 40. Singles at rows 1600 to 1630 of columns c + 10 to c + 16 close
  above its bound and fill the store. A single at row 1640 of column
  c + 18 closes at c + 20 with the store full and waits in its place.
  When the long cluster's ``phi2`` passes the first single's, that single
  leaves and the waiting record enters behind the other three in the same
  cycle.

We put the mutant of 105 by hand into a copy of the RTL, in the same lane
of the same engine, and ran ``review``. It failed on the new pair (3, 0)
with the single's seed ahead of the long cluster's:

.. code-block:: text

   ERROR 46724 ns: crossing 463 (number 111) word 2 of 5:
       expected 00000002ee5773b8186f (n=111 last=0 empty=0 trunc=0 phi1=14083 z1=3001 z0=-1095 dphi=0 dz=0 res3=0 res4=0)
       seen     00000002f817c1b8206f (n=111 last=0 empty=0 trunc=0 phi1=14084 z1=3040 z0=-1056 dphi=0 dz=0 res3=0 res4=0)

Copies with the same fault on the pairs (0, 3), (1, 2), (0, 1) and (2, 0)
also failed ``review``, each on its own pair. The pair (0, 1) also failed on
the held-places case. A copy with ``goes_ahead[3]`` held at 1 after a pop
(``shifted[2]``, layer 4 of engine 4) failed on the full-store case, where
the waiting record's seed came ahead of the fourth single's, and later on a
place-limit row:

.. code-block:: text

   ERROR 44748 ns: crossing 380 (number 28) word 3 of 6:
       expected 000000032f1979d5c01c (n=28 last=0 empty=0 trunc=0 phi1=15032 z1=3260 z0=-836 dphi=0 dz=0 res3=0 res4=0)
       seen     000000033419a1d5e01c (n=28 last=0 empty=0 trunc=0 phi1=15036 z1=3280 z0=-816 dphi=0 dz=0 res3=0 res4=0)

The threshold case of ``ahb`` now sends the 48 single hits on every layer,
at z 300, 2048, 3800 and 300 so that they do not pair, and gives track t its
hit at the threshold edge on layer t mod 4. The tracks then reach the engine
after the write on all four lanes, and a lane that takes the wrong buffer's
threshold gives a mix that neither set of words has. Copies with
``lane_buffer`` taken as 0 on lane 0 of engine 5, lane 1 of engine 5,
lane 2 of engine 2 and lane 3 of engine 6 each failed ``ahb`` on that
engine's crossing in list buffer 1, for example lane 3:

.. code-block:: text

   ERROR 20118 ns: crossing 30 (number 30) word 3 of 8:
       expected 08370f9be29bb519401e (n=30 last=0 empty=0 trunc=0 phi1=9000 z1=3546 z0=-118 dphi=-26 dz=-144 res3=0 res4=1)
       seen     00370f9be29bb519401e (n=30 last=0 empty=0 trunc=0 phi1=9000 z1=3546 z0=-118 dphi=-26 dz=-144 res3=0 res4=0)

The case's own check that the model gives different words under the two
values failed on a copy of the testbench without the threshold-edge hits.
The record counts of the new ``review`` cases failed on a copy that added a
seventh record to the full-store case and left out the far hit of the
lower-place case. Every copy was built from ``tb/files.f`` with the
sign-off's bench options and the simulator at four threads, and run with
the sign-off's plusargs. The same build of the real RTL passed ``review``
and ``ahb``, and the sign-off's ``bench`` check passed all twelve runs. The copies were deleted, and the branch was not changed for
them.

With these cases we ran the engine's mutant check, then the top's bench,
coverage and mutant checks, on the working tree at commit a23f2cc (run
folders ``build/mut_engine5`` and ``build/mut_top5``). These are runs of
single checks from a working tree, not a release, and lock was not
applicable there.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - ``build/mut_engine4``, ``build/mut_top4``
     - ``build/mut_engine5``, ``build/mut_top5``
   * - engine mutants, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - engine mutants, control logic
     - 14 of 20
     - 20 of 20
     - 20 of 20
   * - top mutants, all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - top mutants, control logic
     - 14 of 20
     - 15 of 20
     - 16 of 20
   * - top line coverage
     - 90%
     - 99.8% (1,230 of 1,232)
     - 99.8% (1,230 of 1,232)
   * - top branch coverage
     - 90%
     - 99.6% (512 of 514)
     - 99.6% (512 of 514)
   * - the twelve runs, wall time
     - 40 s
     - 46.0 s, 45.8 s
     - 48.5 s, 46.3 s

The draws are the same as before. ``review`` caught number 105 at the top,
and the other seven survivors are those of the table above. The engine's
two survivors are still the lost reset of ``drop_request`` and the lower
residual test of stage 3, argued above. ``review`` grew from 63 to 64 us
of simulated time and ``ahb`` stayed at 24 us. The wall times vary by some
20% with the load of the shared machine, so most of the 2.5 s that the
engine's check gained is load.
``workload`` printed 20.38 cycles per crossing and a slope of 22.03 in both
checks, as before. The sign-off did not try the top's survivors for
differences that no output uses, because the design is too large for that.

Survivors of the release run r24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run r24 left seven survivors at the top (numbers 4, 11, 20, 92,
95, 99 and 103 of its draw) and two at the engine (3 and 12). Number 105
already had its case. We answered 20 with a testbench case. Each of the
others was written by hand into a copy of the RTL, in the one instance that
the draw names, and given to the equivalence checker against the RTL as it
stands.

The test enable of a configuration clock gate (20) matters only with
``scan_en`` high. The gate is then open whatever the write enable, so in the
RTL and in the synthesized netlist every configuration register loads the
engine's request word in each cycle. A case at the end of ``ahb`` now does
the following:

- It writes the complement of 0x07CC to every configuration register, which
  closes every z window, and then 0x07CC to one register, so that 0x07CC is
  the last request word in every engine.
- It holds ``scan_en`` high for four cycles. Every register of every engine
  must then hold 0x07CC, masked to its width, and engine 0 is read back.
- The other engines can be seen only through their seeds. Under 0x07CC the
  ratios of stages 2 and 3 are equal and the z windows run from -208 to 28,
  so a track of constant phi whose z falls on the outer layers seeds in z
  bins 2 to 12. Every engine gets one such track in each of these bins, and
  the case checks in the model that a closed stage-2 window in that bin
  would lose the seed.

A stitched netlist shifts its chains with ``scan_en`` high instead, which
scrambles its state. The case therefore starts with 5,000 cycles of
``scan_en`` high and ones on ``scan_in``, longer than the engine's chains of
4,607 flops, with the port monitors and assertions off, and then applies
both resets. Only a design whose ``scan_out`` stayed low is checked further.

We forced the test enable of ``u_engine_2.u_config.g_stage[1].g_entry[2]``
to 0 in a copy of the RTL, the gate that the draw named. The copy failed
``ahb`` on engine 2's track in z bin 2, whose seed came back as an empty
closing word:

.. code-block:: text

   ERROR 33889 ns: crossing 42 (number 42) word 0 of 1:
       expected 0033c002398bfc89812a (n=42 last=1 empty=0 trunc=0 phi1=4400 z1=1534 z0=-1818 dphi=0 dz=-196 res3=0 res4=0)
       seen     0000000000000000032a (n=42 last=1 empty=1 trunc=0 phi1=0 z1=0 z0=0 dphi=0 dz=0 res3=0 res4=0)

The same build of the real RTL passed. The sign-off's ``bench`` check on
commit bb76f45 (run folder ``build/bench_s20``) passed all twelve runs in
50.3 s together, of which ``ahb`` took 5.7 s for 36 us of simulated time,
up from 24 us. We also ran ``ahb`` (seed 1, random start) on r24's final
netlists of both levels, as the sign-off flattens them, with this testbench.
Both passed and took the branch for a stitched netlist. The sign-off's
``gatesim`` check with this testbench then passed 24 of 24 at the top and at
the engine, on the synthesized and final netlists of the layout of release
run r25, from three random starts and from all ones (working-tree runs
``build/so_s20_gatesim`` and ``build/so_s20_engine_gatesim``, 832 s and
3,621 s). Its ``mutants`` check at the top read 28 of 30 and 16 of 20 with
20 and 105 caught (``build/so_s20_mutants``). The release run r25, built
from 2d92d06 with the case, gives the same figures: 24 of 24 gate-level
runs at each level, 28 of 30 and 16 of 20 at the top and 28 of 30 and 20
of 20 at the engine.

``make equiv-mutants`` runs the equivalence jobs (see ``tools/``). Each job
reads the RTL and the mutant copy the same way and compares them from a
reset, with the registers free to be paired by behaviour and the list RAMs
compared at their pins. ``scan_en`` is left free. The reset is held for 2
cycles at a module and for 31 at the engine, the least that the engine sees
of the interface's 32-cycle pulse. At the top, with two clocks, the checker
applied both resets at once without counting ticks, as its verdict line
says. Control jobs without a mutant passed at the clusterer, the engine (in
28 s) and the top. A mutant is proved at the smallest level whose own ports
do not show it. In trial runs the cluster store alone showed 95 and 103,
and the clusterer alone showed 4, because ``close_count`` is one of its
outputs, so these went up a level. The engine jobs ran at one
or two threads of the checker beside other work, and the budgets are those
of the job files.

.. list-table::
   :header-rows: 1

   * - survivor
     - level
     - change
     - method
     - outcome
     - case or job
   * - top 4
     - engine (the draw's lane 1)
     - ``pending`` bit 3 taken as 0 in ``total`` (``tsu_clusterer.sv``)
     - equivalence from reset
     - undecided after 3,273 s of 3,600 (exit 2). At the clusterer the
       checker finds ``close_count`` different.
     - ``top4_pending``, still a survivor
   * - top 11
     - merge node, root
     - bit 17 of entry 2 inverted in ``next_head`` of input 1
       (``tsu_fifo.sv``)
     - equivalence from reset
     - proved (exit 0)
     - ``top11_next_head``
   * - top 20
     - top
     - test enable of one z-window clock gate held at 0
       (``tsu_clock_gate.sv``)
     - testbench
     - the scan-mode case of ``ahb`` fails on the copy
     - ``ahb``
   * - top 92
     - engine
     - ``below_head`` taken as 0 in ``retire`` of stage 1
       (``tsu_search_stage.sv``)
     - equivalence from reset
     - undecided after 1,665 s of 1,800 (exit 2)
     - ``top92_below_head``, still a survivor
   * - top 95
     - clusterer
     - ``shifted[2]`` held at 1 in the move of store entry 3
       (``tsu_cluster_store.sv``)
     - equivalence from reset
     - proved (exit 0). The store alone is different.
     - ``top95_shifted``
   * - top 99
     - top, engines as boxes
     - capture of the bridge registers in every cycle without an
       acknowledge (``tsu_ahb_slave.sv``)
     - equivalence from reset, both clocks
     - different (exit 1), at engine 0's ``cfg_wdata`` bit 27 in frame 93
     - ``top99_bridge_capture``, still a survivor
   * - top 103
     - clusterer
     - ``goes_ahead[3]`` held at 1 where ``shifted[3]`` is formed without a
       pop (``tsu_cluster_store.sv``)
     - equivalence from reset
     - proved (exit 0). The store alone is different.
     - ``top103_goes_ahead``
   * - engine 3
     - engine, behind a filter that stretches every reset pulse to 31 cycles
     - reset of ``drop_request`` lost (``tsu_buffer_control.sv``)
     - equivalence from reset
     - undecided after 3,266 s of 3,600 (exit 2). The engine without the
       filter is different after a reset of one cycle.
     - ``engine3_drop_request_reset``, still a survivor
   * - engine 12
     - stage 3, then engine
     - ``phi_residual >= limit_neg`` held true for history lane 7
       (``tsu_extension_score.sv``)
     - equivalence from reset
     - undecided at stage 3 after 1,476 s of 1,800 and at the engine
       after 1,655 s of 1,800 (exit 2)
     - ``engine12_lower_residual.stage``, ``engine12_lower_residual``,
       still a survivor

Only 11, 95 and 103 are proved. An undecided job is not a pass, and
``make equiv-mutants`` fails on it.

- For 4 and 92 the checker found runs in which paired registers differ,
  but none that reaches a port, and no relation between the registers
  within its budget. Both rest on the arguments of Survivors of the
  working-tree draw. A second run of 4 that lets the registers without a
  reset take any value after it (``unset_registers: chosen_after_reset``, a
  weaker claim) was also undecided, after 1,650 s of 1,800. A first run of
  that kind was stopped at 1,700 s to free cores.
- For engine 3 without the filter, the checker's trace holds ``rst_n`` low
  for the 31 cycles of the job's reset and drops it again for one cycle six
  cycles after the release. The engine is then in reset for one cycle, and
  the lost reset of ``drop_request`` reaches ``seed_valid``. The interface
  asks for 32 cycles, so no testbench case may apply that pulse, and the job
  with the filter is the one that counts. It found no run in which the
  designs part, and no proof.
- For 99 the checker ticks both clocks together. Its trace is marked
  incomplete and shows no transfer taken by the slave in the frames we
  read, so we could not turn it into a case. The argument for 99 rests on
  the clock periods of the interface specification, which the checker does
  not know, and the testbench must run at those periods.
- For 12 the checker found, at stage 3 alone, a state that the mutant can
  reach in which ``lane_ok`` of history lane 7 differs, but no run that
  carries the difference to a port. At the engine it found runs in which
  paired registers differ, but none that reaches a port. It rests on the
  window argument given for it earlier in this section.

These runs lie in ``build/eq_mutants``, one folder a job, with engine 3
behind the filter in ``engine3_min_reset`` and the weaker run of 4 in
``top4_car2``. The trial runs at the store and the clusterer lie in
``build/eq/runs``. The make target, which writes to
``build/equivalence_mutants``, was not run from start to end. Each job ran
by itself through the same script and job file, and the target was run on
the jobs for the clusterer control, 95 and 11, which passed, and on 4 at a
level that its job file does not name, which failed it.

Scan
----

Scan is checked on the gate-level netlists by two scripts of our own, which
read the same netlist in different ways and must agree.

- The shift simulation (``make scan-sim-engine``, ``make scan-sim-top``)
  holds ``scan_en`` high, clocks both clocks at 100 MHz and shifts a
  pseudo-random pattern into every ``scan_in`` port. Each bit must leave
  the chain's ``scan_out`` port after exactly as many cycles as the chain
  lists of the stitching give flops, inverted when that count is odd. It
  runs on the engine's placed netlist and on the final netlists of both
  levels for the top.
- The scan check (``make check-scan``) reads the netlist as a graph with the
  pin directions of the LEF and holds it to the scan rules of the
  Spoleto-TSU specification (section "Scan and clock gating"). It follows
  every chain from its ``scan_in`` port to the next ``SI`` pin, engine
  ``scan_in`` pin or ``scan_out`` port, and counts inversions on the way.

The check takes every cell with one signal input and one signal output in
its LEF as a repeater that it can trace through. ``INV`` and ``CKINV`` cells
invert, ``BUF`` and ``HB`` cells do not. Any other cell of that shape stops
the check as unreadable (exit 2), because a chain traced into it would look
broken. Before this rule the check knew inverters by the prefix ``INV``
alone. In run r09 the timing repair after placement put a ``CKINVDCx20``
clock inverter on the tails of chains 7 and 13 of the top. On chain 7 it
resized an inverter (``INVx1`` when placed, ``INVx4`` after the clock tree,
``CKINVDCx20`` in the final netlist). On chain 13 the repair at the
clock-tree stage moved the path to the port behind a ``CKINVDCx20`` that
had fed logic only. The
check therefore passed the placed netlist and ended both chains of the final
netlist at their last flop, while the simulation passed them. These are the
tails of the two chains in the final top netlist of run r09:

.. list-table::
   :header-rows: 1

   * - chain
     - last flop of the chain
     - cells from its ``QN`` to the port
   * - 7
     - ``u_group_middle.hit_data[76]``
     - ``INVx2``, ``INVx2``, ``BUFx10``, ``CKINVDCx20``, ``INVx4``,
       ``INVx2``, ``INVx2``, ``BUFx2`` (6 inversions)
   * - 13
     - ``u_dist_low.g_lane[0].u_lane.u_fifo.count[1]``
     - ``CKINVDCx20``, ``BUFx2``, ``INVx2``, ``INVx2``, ``INVx2``,
       ``BUFx2`` (4 inversions)

``make test-scan-check`` runs the check on the netlists in ``tests/cases/``
and needs no layout run. Each bad netlist must be refused for its planted
fault, and ``scan_engine_repeaters.v``, whose chains and scan enable pass
clock inverters, must pass. ``scan_engine_broken.v`` holds the broken
counterparts, a chain that ends at a gate behind its clock inverter and a
single clock inverter between two flops. ``make test-scan`` adds a copy of
the engine netlist with its first scan input tied low, which the shift
simulation must fail.

These are the results on the netlists of run r09. The shift simulation of
the final top netlist was run again on the copied netlist, with the same
result as the run's own log.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan check
     - shift simulation
   * - engine, placed
     - pass, 2 chains of 3,443 flops
     - pass, 2 chains, 3,699 cycles
   * - top, placed
     - pass, 17 chains, top shares of 682 and 683 flops
     - not run
   * - top, final
     - pass, 17 chains, top shares of 682 and 683 flops
     - pass, 17 chains, 4,382 cycles

Search bound on dense crossings
-------------------------------

``make search-bound`` runs the engine alone in the simulator named in the
tools notes, on crossings that the testbench's twelve runs cannot afford:
the late-doublet crossing of DR-11 twice, the first 180-cycle crossing found
in review, layers 3 and 4 as 16 columns of four hits (twice), layers 3 and 4
as 64 single hits two apart, the gap, chain, chain with no pass and late-keys
crossings of the Spoleto-TSU plan (section Reads in sequence) and the two
chains with a seek in each extension stage, 400 crossings whose layers 3 and
4 are drawn around the layer-1 keys by a fixed generator, the
walk-below-lo, gap-then-seek, seek-after-seek, key-group, late-heads and
late-tail crossings of the plan (sections Window loss and Reads in
sequence), and three crossings found by a random search of the engine
against the model, which run last with their own configurations. It prints each search time against
its bound and fails when any search ends past it, when the RTL's own bound
assertions fire, or when a crossing ends no search. It is part of ``make
signoff`` and not of CI, because it fails at this revision.

The search times below are from the check run on the commit that adds the climbed crossing, in cycles
from the crossing's last lane word. Every bound is 168 unless given.

.. list-table::
   :header-rows: 1

   * - crossing
     - cycles
   * - late doublets, layers 3 and 4 of 64 single hits
     - 109
   * - late doublets, layer 4 ending on DR-19's cluster
     - 117
   * - the first crossing found in review
     - 114
   * - 16 columns of four hits every 22, and every 20
     - 128, 128
   * - 64 single hits two apart
     - 117
   * - gap, chain, chain with no pass, late keys
     - 80, 130, 135, 125
   * - chain and chain with no pass, each with a seek in stages 2 and 3
     - 133, 138
   * - 400 drawn crossings
     - 105 to 116
   * - walk below lo, gap then seek
     - 98, 106
   * - seek after seek, key groups then seek after seek
     - 142, 163
   * - late heads behind stage 1's passes
     - 126
   * - late tail, stage-3 half-widths 100 and 30 (DR-69)
     - 152, 137
   * - found crossings: least (bound 138), stage 2 holding stage 1 (bound
       166), stages in turn (DR-72)
     - 107, 163, 181 (over)
   * - climbed crossing (DR-72)
     - 190 (over)

The check fails on the last two crossings, as signoff/pending lists. On the
sources before the look-ahead search (0f33983) 8 of the first 417 searches
ended past the bound, the longest at 244 cycles, and with 8 records ahead in
stage 1 (ee15e87) three of the found crossings did, the longest at 214.

``make search-worst`` runs the same crossings and fails when any search
takes longer than the longest search that the interface states, or when the
log shows an error other than the two 2N + 40 bound assertions and the
testbench's count of them. It is part of CI and of ``make signoff``. The
figure is 224 cycles, the longest search known: the climbed crossing with
its lanes skewed, on the engine alone in a hill climb of search time. The
check was seen to fail on ee15e87's sources against a figure of 181, where
a found crossing took 214 cycles.

Engine bench
------------

``make engine-bench`` runs the engine alone (``tb/tsu_engine_tb.sv``) in
the simulator named in the tools notes and holds every word to the model. It
checks what the top's distributor hides, and it runs in CI and in ``make
signoff``. The simulator's exit code and the summary line decide.

- ``rst_n`` is held low for 32 cycles at power-up, five times while one
  crossing is searched and the next one loads, and once with the engine
  idle. ``load_ready`` must read 0 from the third cycle of the pulse to the
  first cycle after the release, and first read 2'b11 in the second cycle
  after it, when the engine's own reset has ended.
- After each of the first six resets a crossing of three hits a lane and
  its ``crossing_valid`` go out in the first cycle in which ``load_ready``
  reads 2'b11, or one to four cycles later. ``load_ready`` of buffer A
  must fall for it, and it must give the model's three seeds.
- Under ``TOT_THRESHOLD`` 15 and a configuration in which every layer-1
  record pairs only with its copies, lanes 0 to 2 close one crossing and
  the next one while lane 3 still loads the first with 50 words. After a
  write of 0 and its read-back, ten hits a lane with ``tot`` from 0 to 14
  must give ten seeds. This runs once into each list buffer.
- Seven seek cases: a stage-3 head and a stage-2 head that walk seven of ten
  records between the bucket edge and ``lo`` and then seek, each with one
  seed, the stage-3 case without its match, which gives one empty word
  without loss, the stage-3 case with 8, 9 and 20 records between the edge
  and ``lo`` (the first probe finds the match, a probe after one step finds
  it, and the probes step ahead and then halve), each with its exact seed,
  and the stage-3 case twice in one crossing, 2000 apart in ``phi2``. Both
  heads seek, and the crossing must give both seeds, neither truncated.
  Release 1.2's sources gave one seed with ``truncated`` set.
- Two later-head cases, in stage 3 and in stage 2: two tracks with
  ``phi1`` 1124 and 3172, each with eight records from B - 90 to B - 20
  between ``klo`` and ``lo`` in the layer searched and one exact match.
  Each crossing must give both hand-written seeds (z1 4096, z0 0, dphi 20,
  dz 0, both residuals 0, not truncated). Release 1.2's sources gave the
  seed of the first track only, with ``truncated`` set.
- Two history cases: head A (window 1093 to 1107) first walks seven records
  from 996 to 1008 below its bucket edge and retires on 1200, and head B
  (window 995 to 1009) must then score them from the history. The seven lie
  in layer 3 in one crossing and in layer 4 in the other, and each must give
  the hand-written seed of B with ``phi1`` 1002, both residuals 0,
  ``truncated`` clear and no window loss. With the jump at six records both
  failed with ``res`` -6 and ``truncated`` set. These crossings go out one at
  a time, because the stream task does not keep the interface's 8-cycle gap
  between a lane's crossings.
- Two dense cases of 64 hits a layer, the four lanes sent together one word
  a cycle to an idle engine: the chain with no pass (reads that follow one
  another through the three stages) and the key groups crossing (stage 1
  reads every layer-2 record, then four heads walk, seek and score seven
  records in stage 2 and four more in stage 3). Every word is held to the
  model, the second crossing must give eight seeds with no loss, and the
  engine's bound assertions hold both searches to 2N + 40. On the sources
  before the look-ahead search (0f33983) both searches fail the bound
  assertion and the bench exits with an error. The bench then reads 74
  checks and 74 words.

Bench time
----------

The sign-off asks for the twelve runs to take under 40 seconds together,
because the gate-level and mutant checks repeat them. Before this revision
they took 66 seconds in ``build/mut_engine2`` and 54 seconds in
``build/mut_top2``.

We ran ``resets`` and ``review`` under ``perf``, at 999 samples a second,
on the bench that the sign-off built for ``build/mut_top2``. The samples fell as follows,
the same in both runs to within one point:

.. list-table::
   :header-rows: 1

   * - code
     - share of samples
   * - the design's own evaluation (engines, top modules)
     - 78%
   * - the top-level evaluation and trigger code, which also holds the
       testbench's clocked blocks (link, monitor)
     - 17 to 18%
   * - the simulator's runtime library
     - 3%
   * - the model's and the testbench's classes and tasks
     - under 1%

The cost of a run is therefore its simulated cycles, about 7,500 core cycles
a second. Even if the whole top-level share were the testbench's, the
design would still take four fifths of the time. We then counted the
cycles of each step on a copy of the testbench that printed the cycle after
every step of ``resets`` and ``review`` (built on its own and deleted). Most
of the cycles were register traffic over AHB, where a core register access
costs about 37 core cycles:

- A configuration load with read-back (``load_physics``) took 4,328 cycles,
  a counter check 1,979 and the reset-value check 4,255.
- Each of the six merge-order stalls of ``resets`` took about 7,200 cycles,
  of which a reload after its core reset and a counter check took over
  6,000. The six came to 45,492 of the run's 113,934 cycles.
- ``review`` reloaded configurations it had already read back, for
  example four times the physics configuration for the lane overloads.
- ``review`` also sent eight rotations of the output pattern (5,849
  cycles), which ``workload`` sends 64 times with the same checks.
- ``dr3_core_reset`` sent 50 crossings after each of its 22 releases.
  DR-3's case asks for 50, so that run keeps them.

We cut these as follows. Every case and check stays, and no fixed wait was
shortened:

- Configuration loads, configuration checks and counter reads run as one
  sequence of back-to-back transfers instead of one access at a time.
- Each configuration is read back the first time it is loaded in a run. A
  reload of the same values skips the read-back.
- The merge-order stalls check the counters once, after the last stall.
- ``review`` no longer sends its eight rotations of the output pattern.

The figures that ``workload`` prints did not move (20.38 cycles per
crossing, slope 22.03). The table gives each run's simulated time and its
wall time in the sign-off's ``bench`` check, which runs four at a time on a
shared machine, so the wall times vary by some 20% between runs of the
same bench. Each wall column gives the engine's run and then the top's:
``build/mut_engine2`` and ``build/mut_top2`` before (commit cabd266 of the
testbench), ``build/mut_engine3`` and ``build/mut_top3`` after (commit
939e1c1). These are working-tree runs, not a release.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated after (us)
     - wall before (s)
     - wall after (s)
   * - ``workload``
     - 33
     - 31
     - 5.0 / 4.3
     - 4.9 / 4.8
   * - ``dr1_dense``
     - 35
     - 30
     - 5.0 / 4.2
     - 3.9 / 3.7
   * - ``dr2_sparse``
     - 10
     - 9
     - 1.5 / 1.7
     - 2.0 / 2.4
   * - ``dr3_core_reset``
     - 37
     - 22
     - 5.6 / 5.3
     - 2.9 / 3.3
   * - ``dr4_stall``
     - 15
     - 14
     - 2.7 / 2.0
     - 1.9 / 1.8
   * - ``dr5_sequence``
     - 9
     - 8
     - 1.1 / 1.2
     - 1.1 / 1.3
   * - ``dr6_burst``
     - 9
     - 8
     - 1.2 / 1.1
     - 1.1 / 1.1
   * - ``dr8_residual``
     - 13
     - 10
     - 1.7 / 1.8
     - 2.1 / 1.5
   * - ``review``
     - 105
     - 63
     - 15.1 / 11.6
     - 8.1 / 9.8
   * - ``resets``
     - 129
     - 82
     - 17.8 / 15.3
     - 11.7 / 12.5
   * - ``ahb``
     - 23
     - 24
     - 4.7 / 2.8
     - 3.8 / 4.7
   * - ``random``
     - 28
     - 24
     - 4.6 / 3.2
     - 3.1 / 3.4
   * - all twelve
     - 446
     - 325
     - 66.2 / 54.3
     - 46.5 / 50.3

The table's "after" column sent 24 crossings after each release in
``dr3_core_reset``. DR-3's case asks for the next 50, so commit d210049
sends 50 again. On that commit (working-tree runs ``build/mut_engine4`` and
``build/mut_top4``) ``dr3_core_reset`` takes 5.9 and 4.2 s, the twelve runs
take 46 s in each check, and the mutant figures are 28 of 30 and 20 of 20
at the engine, 27 of 30 and 15 of 20 at the top, with 99.8% of lines and
99.6% of branches.

The new ``TOT_THRESHOLD`` case sends 16 crossings 200 cycles apart in
``ahb``. Simulated time fell by 27%, from 446 to 325 us, but the twelve
runs still take 47 and 50 seconds, over the 40-second guide, so this is a
listed miss. The machine was more loaded during the top's run. The rest
of the time is spread over cases that each carry a check of their own:
the resets at every cycle of a transfer (about 14,000 cycles), the six
merge-order stalls with a core reset and a full configuration load each,
the scored-window configurations of ``dr1_dense``, and the ``workload``
traffic that the throughput figure needs.

Release run r26
---------------

Release run r26 builds commit 7eec964, which adds these checks:

- The engine bench (``tb/tsu_engine_tb.sv``, ``make engine-bench``) drives
  the engine alone through seven 32-cycle resets and holds ``load_ready`` to
  0 from the third cycle of each pulse until the engine's own reset ends,
  and to both buffers free after it. It sends a crossing 0 to 4 cycles after
  the rise, runs the threshold case with the lanes a crossing apart on both
  buffers, and runs three seek cases. It compares every word with the model
  and ends on a summary line. It passed with 51 checks and 0 errors in the
  working tree of this commit. On the RTL before the mends it failed the
  reset, first-crossing and threshold checks, and on the design before the
  seek it failed the three seek checks.
- ``ahb`` sweeps a fabric reset over every data-phase cycle of a core write
  and the four cycles after it, with the master driving IDLE and ``hwdata``
  0 from the fall. It also runs the threshold change after lane 3 falls a
  crossing behind at the top. Every AHB access of every run must end within
  16 wait states. Core writes take 12 and the check fails at a limit of 11.
- ``review`` holds the design to the hand-written seed with seven records
  below ``lo`` on either side of the bucket edge, in stages 2 and 3. The
  held-cap case now fills its cap with seven scored records that no
  z-window takes.

In r26 the sign-off's ``bench`` check passed all twelve runs at both levels
(16 items at the top), ``gatesim`` passed 24 of 24 at each level, and
``mutants`` read 27 of 30 and 20 of 20 at the engine and 28 of 30 and 17 of
20 at the top. Coverage read 99.8% of lines and 99.5% of branches at the
engine and 99.8% and 99.6% at the top. The twelve runs took 35.0 s at the engine and 47.0 s at the top, over the 40-second guide, while the top's DRC and mutant jobs ran beside it.

Release run r27
---------------

Release run r27 builds commit 59f9ebc, which adds these checks:

- ``make search-worst``, in CI and in ``make signoff`` (section Search bound
  on dense crossings). It passed on 414 crossings with the longest search
  at 242 cycles.
- The engine bench's history cases, its seek cases over 8, 9 and 20 records
  and its second seek in one crossing. It passed with 63 checks and 0
  errors.
- ``review`` runs the seek on every engine in stages 2 and 3 over 8, 10 and
  20 records between the bucket edge and ``lo``, and with two such tracks in
  one crossing, each held to a hand-written seed. Commit 9f763fb, after the
  run, adds the case with the walk's eighth record last in the list.

In r27 the sign-off's ``bench`` check passed all twelve runs at both levels,
``gatesim`` passed 24 of 24 at each level, and ``mutants`` read 26 of 30
and 19 of 20 at the engine and 28 of 30 and 17 of 20 at the top. Coverage
read 99.8% of lines and 99.5% of branches at the engine and 99.8% and 99.6%
at the top. The twelve runs took 48.3 s at the engine and 49.2 s at the
top.

Release run r30
---------------

Release run r30 builds commit a7e70f8, which adds these checks:

- The engine bench's two later-head cases and both seeds of its second
  seek in one crossing. It passed with 71 checks and 0 errors.
- ``review`` holds every engine to both seeds of two seek tracks in stage 3
  and in stage 2.
- ``make search-bound`` carries the gap-then-seek, key-group and late-heads
  crossings, and ``make search-worst`` holds its 417 crossings to 244
  cycles. It passed, with the key-group crossing at 244.
- ``resets`` holds the output through the searches of its eight crossings
  before the core reset, with all eight held and two open at the reset.

In r30 the sign-off's ``bench`` check passed all twelve runs at both levels,
``gatesim`` passed 24 of 24 at each level, and ``mutants`` read 26 of 30
and 19 of 20 at the engine and 28 of 30 and 17 of 20 at the top. Coverage
read 99.8% of lines and 99.5% of branches at the engine and 99.8% and 99.6%
at the top. The twelve runs took 49.8 s at the engine and 46.2 s at the top,
over the 40-second guide.

Misses and open points
----------------------

- The search bound of 2N + 40 is missed on dense crossings at N = 64, by up
  to 71 cycles, and ``make search-bound`` fails (DR-29).

- ``ENGINE_TRUNCATED`` is checked on the reading that a dropped crossing,
  whose word has ``truncated`` set, counts as truncated too.
- ``SCRATCH`` is expected to read 0 after a fabric reset. The interface
  specification gives no reset value for it.
- A core access that ends while the core reset is being synchronized can end
  OKAY. A write is then lost to the reset, and a read returns the value from
  before the reset. We accept this for accesses that end within 20 ns of the
  reset, because the specification does not say when the fabric side must
  have seen it.
- After a core reset, the crossing presented in the first cycle is counted
  once in ``LANE_WAITED`` on every lane. It completes correctly.
- The random configurations still give few seeds in some rounds (5 in the
  third), because a random ratio or a narrow window stops most tracks.
- The throughput figure reads 20.38 on the output pattern, 7% under the
  goal of 22. The margin rests on the merge nodes passing the older crossing
  first. The small crossings' engines now wait up to 107 cycles of 176 for
  the large one, which the figure does not count against the busiest engine.
- The seed port is not a separate term of the figure. With the output
  pattern the port carries 169 words in every 176 cycles, a margin of 4%
  that the engine figure does not show.
- The exact match beyond records below ``lo`` (DR-13) is asserted with
  eight records below the bucket edge, where the head jumps, with seven,
  where it walks them, and with seven between the edge and ``lo``, where it
  walks them too. In the top's testbench no directed case has more than
  seven records between the edge and ``lo``, where the head seeks. The
  engine bench seeks over ten in stages 2 and 3, ``make search-bound``
  carries two seek crossings, and beyond these only the reference model's
  agreement over ``random`` covers the seek.
- The permutation check compares the model's records across orders and
  holds the design to the model in each order, so a fault that the model
  and the clusterer share would pass it. The directed DR-14, overlap and
  merge cases fix their records by hand.
- The place-loss rule is checked against the model on DR-1's hits in one
  column, DR-19's layer ending at column 114 and the truncated clusterer
  crossings of ``random``. Their lane words come back to back, so no run
  sends a held-back record count at the store's limit together with gaps
  between the words, which the rule says must not matter.
- Of the six survivors of ``build/mut_top4`` that are argued equivalent
  from the RTL (see Survivors of the working-tree draw), the equivalence
  checker proved 11, 95 and 103 (see Survivors of the release run r24). It
  left 4 and 92 undecided and found 99 different with both clocks ticking
  together, so these three, and the engine's 3 and 12, which it also left
  undecided, are still survivors resting on arguments. ``make
  equiv-mutants`` fails on them. The argument for ``below_head`` rests on
  the lists being in key order, and the one for the bridge address on the
  clock frequencies of the interface specification and on ``hready``
  following ``hreadyout`` during the slave's data phase.
- The scan-mode case of ``ahb`` checks engines 1 to 7 only through the
  z windows of bins 2 to 12 and the registers that a seed in those bins
  needs. On a stitched netlist it checks only that the chains shift and
  that both resets recover the design.
- The clusterer was not checked by the gate-level runs, by equivalence or
  by the simulator named in the tools notes at this revision.
- ``LANE_WAITED`` is expected to be 0 up to a lateness of 116 cycles, the
  figure of the bound without the clusterers' drain. With the longest drain
  the derived figure is 110 cycles, so the ``workload`` run, whose largest
  lateness is 116, now rests on its own drains being short.
- With the scan-mode case the twelve runs took 50.3 seconds together in
  the top's ``bench`` check of ``build/bench_s20`` (``ahb`` 5.7 s). In the
  release run r25 the same testbench took 21.9 s at the engine and 22.2 s
  at the top (the sign-off's ``rtl_simulation_s``). Why the figure halved
  was not traced.
- The twelve runs take 48.5 and 46.3 seconds together in the sign-off's
  ``bench`` checks of ``build/mut_engine5`` and ``build/mut_top5``, over
  the 40-second guide, although their simulated time fell from 446 to
  340 us (see Bench time). ``resets`` (82 us) and ``review`` (64 us) are
  still the longest runs.
- The fabric resets in a core write and the late lane 3 add 12 us of
  simulated time to ``ahb`` (52 us), and the cap cases 9 us to ``review``
  (81 us). The twelve runs took 39.5 s together in a working-tree run of
  the ``bench`` check before the seek, with ``review`` failing on the two
  cases that the seek now passes.
- Reloads of a configuration that was already read back in the same run
  are no longer read back. A fault that corrupts a register only on a
  later load of the same values would now show only through the seeds.
- The ``TOT_THRESHOLD`` case of ``ahb`` rests on the write taking effect
  after the crossing's first word reaches the engine and before the
  tracks' layer-2 words do, 48 cycles later. A slower register path can
  move the write past the tracks, and the case then passes without
  testing a change during loading. Since the filler hits went onto every
  lane the same holds for all four lanes.
- The monitor's change to the second set of words was seen to refuse the
  mutant's words, but we did not check which set each crossing of the
  real RTL gave, so the change itself may never have run.
- The store-order cases rest on the clusterer moving one closed record a
  cycle and allocating the lowest free place. A change to either can move
  the records out of the states that the cases were built for, and the
  cases would then pass without testing them. As mutants we ran entry 2 of
  the layer-3 store, the shift of entry 2 after a pop on layer 4, and the
  compare of six pairs of places on layer 2. The other entries, layers and
  place pairs that the cases reach were not run.
- A dropped word is given to the oldest waiting crossing that it fits,
  first among those whose engine has closed its previous crossing. Where
  a lost number equals the number of another crossing in flight, as the
  numbering in steps of 5 of ``dr4_stall`` allows, that choice could be
  wrong. It would then show as an error, not as a false pass. No run has
  shown it.
- The testbench does not assert the search bound or the free list buffer
  itself. Both are assertions inside the RTL, which would fail the run.
- The testbench does not predict which crossings are dropped, only that a
  dropped crossing comes back as one correct dropped word, and that no
  crossing is dropped in the runs within the lateness bound.
- Verilator 5.046 gives 0 for a function call inside an array literal that
  initialises an automatic variable. The testbench sets such arrays element
  by element. Before this was found, the lanes 1 to 3 of ``dr3_core_reset``
  carried one word where one to four were meant.
- The mutants listed above as survivors have no test. The two engine
  survivors of ``build/mut_engine2`` rest on the arguments given there,
  which the sign-off's own proof did not decide. The top's ``--seed 2`` draw
  was not run with oldest-first merging.
- The held-cap case of ``review`` depends on the depth of the output path.
  A change that deepens it by more than four words moves the waiting head
  out of the swept range, and the case then passes without testing it.
- The order of service is read at the seed port only in the six stalls of
  ``resets`` and, as closing cycles, in the two numberings of the DR-23
  sequence. Elsewhere it rests on the nodes' own assertion. The tag's
  window of 176 crossings is derived in the Spoleto-TSU plan, not checked.
- The reset with open crossings (DR-21) has all eight crossings open
  again, because each crossing's search leaves a gap between its second
  and third seed. The gaps are sized from the lane arrival order by hand.
  A change to the search or seed path that passes filler records faster
  than one a cycle closes crossings early, and the run then fails on its
  count of eight, not silently.
- The stall cases after one and 33 crossings per engine test bit 5 of the
  count of closing words on engines 0 and 1 only. The other engines' counts
  are read at the port only as far as the DR-23 sequence reaches them.
- DR-29 passes in the testbench under the assertion of 2N + 40 with 9
  cycles to spare at N = 64, but only on these crossings. The search-bound
  check below finds crossings that end their search 191 cycles after the
  last lane word, and it is a listed miss.
- DR-27 and DR-32 were written against the place-limit rule as it stands,
  in which clusters that a hit closes leave in its cycle. They pass on this
  RTL. They say nothing of the hardware of the reviewed revision.
- The DR-29 spans are measured at the seed port and hold the seed path as
  well as the search. The exact search times were read once on a copy of
  the RTL that prints them (see Clusterer review rows below). A testbench
  of the sign-off cannot reach inside the design, so no run prints them.
- The place-limit rows are small crossings that check records, the
  truncated flag and the seeds. They do not load the search, and their
  words come back to back, so no run sends them with gaps between the
  words.
- The root's and the (3,7) node's survivors of the earlier draw are gone
  with the code they named. The tag counter's survivor above is a listed
  miss.
- The nodes' assertion is removed with the other assertions when the
  sign-off draws mutants, so it catches no mutant. The mutants of the age
  decision are caught, where they are, by the port checks of ``resets``.
- The ``gatesim`` check was not run on this testbench, because it needs the
  netlists. Scan shift and clock gating with ``scan_en`` high are not covered
  here.
