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

- The link announces crossing ``k`` with ``crossing_valid`` in its 22-cycle
  slot and sends each lane's words back to back from that cycle on. A large
  crossing therefore leaves the lanes late, as a real link would.
- The model evaluates each crossing when it is announced, with the
  configuration that the testbench last wrote. We only change the
  configuration while the lanes are idle and the design has drained.
- The seed monitor compares every transferred word with the model, crossing
  by crossing, in announcement order: number, order, ``last``, ``empty``,
  ``truncated`` and every seed field. It also checks that ``seed_valid`` and
  ``seed_data`` hold until the transfer and that ``seed_valid`` is low and
  known while the core reset is active.
- Which crossings are dropped depends on timing, which the model does not
  describe. In the runs that overload the block on purpose, a crossing may
  come back as one dropped word (``empty``, ``truncated`` and ``last``) with
  its own number, or with the previous number plus one when its number was
  lost. In every other run a dropped word is a mismatch.
- At the end of a run the status counters are read over AHB and compared
  with what the seed port showed. ``ENGINE_*`` must match exactly.
  ``LANE_DROPPED`` is bounded by the dropped words seen, ``NUMBERS_LOST``
  must equal the lost numbers seen, and ``LANE_DISCARDED`` the stray words
  sent.
- The AHB master drives and samples at the falling edge of ``fabric_clk``,
  half a cycle away from the slave, so that no simulator can order it against
  the slave's own edge. Resets, the lanes and ``seed_ready`` are driven from
  ``always`` blocks on ``clk`` and ``fabric_clk`` for the same reason.
- The traffic comes from a generator of its own (xorshift, seeded by
  ``+seed``), so a run draws the same crossings whatever the simulator does to
  ``$urandom``. Every testbench variable is set before it is read, because
  the gate-level runs fill uninitialised variables at random.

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
     - from the 8th ``clk`` cycle
     - three synchronizer flops, the engine's reset pipeline and the output
       register
   * - ``hreadyout`` high with OKAY after ``fabric_rst_n`` falls
     - from the 5th ``fabric_clk`` cycle
     - three synchronizer flops and the response register
   * - a core access across a core reset
     - ERROR if it ends more than 20 ns after ``rst_n`` fell
     - three core flops, two fabric flops and the response register
   * - ``LANE_WAITED`` expected 0
     - largest lane lateness of 116 cycles or less
     - the Spoleto-TSU plan, section Lane lateness and overflow
   * - watchdog
     - 200,000 ``clk`` cycles
     - every run ends well before it

Lateness is measured as in the Spoleto-TSU integration notes, for the first
word of each crossing against its slot. The link sends words back to back,
so later words have the same lateness.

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
       average), ``seed_ready`` high 95% of the time
     - every word, the counters, ``LANE_WAITED`` = 0 while the lateness stays
       within 116 cycles, and the throughput figure
     - DR-6 (lateness)
   * - ``dr1_dense``
     - 64 hits a layer in one column with z 30 pixels apart, and jets of 20
       tracks within 40 columns after 44 spread hits, on the same and on
       different engines
     - every word and the counters, with the search-bound assertion of the
       RTL active
     - DR-1
   * - ``dr2_sparse``
     - 40 crossings of 22 clean tracks, keys 5,000 and 6,000, the first with
       its layer-3 record at 5,100, stage-2 half-width 300
     - every word, and 22 seeds in every crossing
     - DR-2
   * - ``dr3_core_reset``
     - a core reset in the middle of a 30-hit lane-0 crossing, released at
       each of the 22 offsets within a crossing slot, then 50 crossings of
       random lane length; tracks that seed under the reset configuration
     - pairing and numbers of the 50 crossings after every release
     - DR-3
   * - ``dr4_stall``
     - ``seed_ready`` low for 40 crossings, once empty and once with 22 hits,
       then released; crossing numbers in steps of 5
     - every word, dropped and lost numbers, the counters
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
       limit
     - every word, and that the model seeds exactly the tracks within the
       limits
     - DR-8
   * - ``review``
     - the late doublet burst, every eighth crossing with 64 tracks and the
       others with 15, the stage-3 window beyond the cap, two particles in
       the same columns, and a crossing of 64 words on lane 0 and 2 on lane 2
       while the lane-0 FIFO is full
     - every word or dropped word, the counters, the output rate and drops of
       the sustained pattern
     - DR-11 to DR-14, DR-16
   * - ``resets``
     - both resets at their least length from the start state; each reset
       alone and both together in mid-traffic; a crossing and an AHB access in
       the first cycle after each release; stray lane words before the first
       ``crossing_valid``; a reset at every ``fabric_clk`` cycle of a core
       register write and read
     - configuration and counters at their reset values, ``STATUS``, ERROR
       during the core reset, ``SCRATCH`` and the configuration kept across
       the resets that must keep them, ``LANE_DISCARDED``, ``hreadyout``
       during the fabric reset, and a normal access after every reset
     - DR-3, DR-15
   * - ``ahb``
     - ``ID``, ``STATUS``, ``SCRATCH``, every configuration register with all
       ones and random values, every ERROR case, back-to-back transfers, a
       transfer with ``hready`` low and one with ``hsel`` low, traffic
     - read-back with the unused bits at 0, ERROR as a two-cycle response
       that changes nothing, wait states on core registers, the counters
     -
   * - ``random``
     - three random configurations within the stated ranges, mostly near the
       track geometry, with random traffic (empty, 64-hit and mixed crossings,
       slopes, cluster widths) and ``seed_ready`` high 60 to 100% of the time
     - every word or dropped word and the counters
     -

The four directed crossings that are given hit by hit are kept in
``tests/cases/`` (layer, phi, z and ``tot`` in hex, one hit a line).

Results
-------

These are the results of the RTL of this revision, built with Verilator 5.046
(``--binary --timing``) from the files of ``design.json`` and run from the
repository root with ``+period_ns=1.134``. The simulator ran the same twelve
runs from ``tb/files.f`` with the same outcome.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - ``clk`` cycles
     - crossings
     - notes
   * - ``workload``
     - pass
     - 12,904
     - 400
     - ``FIGURE cycles_per_crossing 21.99``, largest lateness 116 cycles,
       ``LANE_WAITED`` 0
   * - ``dr1_dense``
     - pass
     - 5,052
     - 45
     - largest lateness 145 cycles, no drop
   * - ``dr2_sparse``
     - pass
     - 4,957
     - 40
     - 880 seeds
   * - ``dr3_core_reset``
     - pass
     - 31,888
     - 1,188 announced, 1,107 completed
     - the 81 others were in flight at a reset
   * - ``dr4_stall``
     - pass
     - 7,694
     - 160
     - no drop with empty crossings, 9 dropped with 22 hits, no number lost
   * - ``dr5_sequence``
     - pass
     - 5,493
     - 66
     - largest lateness 44 cycles
   * - ``dr6_burst``
     - pass
     - 5,426
     - 63
     - 6 crossings dropped (229 lane words), largest lateness 336 cycles
   * - ``dr8_residual``
     - pass
     - 4,756
     - 33
     - 180 seeds
   * - ``review``
     - pass
     - 14,389
     - 136
     - 64 seeds from each late doublet burst; the sustained pattern ran at
       22.23 cycles a crossing with no drop and a largest lateness of 126
       cycles; no seed beyond the cap; four records and four seeds from the
       shared columns at z 2000 and 2150; 20 crossings dropped around the
       lane-0 overload, 20 on lane 0 and 8 on each other lane
   * - ``resets``
     - **fail**
     - 45,574
     - 64
     - ``hreadyout`` low during the fabric reset, see below
   * - ``ahb``
     - pass
     - 17,677
     - 24
     - core register accesses take up to 8 wait states
   * - ``random``
     - pass
     - 12,417
     - 240
     - 178 seeds, 9 truncated crossings, no drop

All twelve runs together took about 6 seconds in Verilator, after a build of
about 3 minutes. The figure of the ``workload`` run is the least-squares slope
of completion cycle against crossing index from crossing 16 on, each
completion taken less its crossing's lane lateness. Without that correction
the slope is 22.03, because the link, loaded to 98%, ends the run later than
it starts it.

Misses and open points
----------------------

- The ``resets`` run fails with 34 errors, all of one kind. When a fabric
  reset arrives while a transfer is in its address or data phase,
  ``hreadyout`` stays low for about three cycles after the synchronized reset
  has taken effect. The interface specification requires ``hreadyout`` high
  with OKAY while a reset is active. The run stays in as a listed miss.
- The random configurations give few seeds (26 and 31 in the first two of
  three rounds), because a random ratio or a narrow window stops most tracks.
  The random run therefore checks the empty and truncated paths far more than
  the seed fields.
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
- The testbench does not assert the search bound or the free list buffer
  itself. Both are assertions inside the RTL, which would fail the run.
- The testbench does not predict which crossings are dropped, only that a
  dropped crossing comes back as one correct dropped word, and that no
  crossing is dropped in the runs within the lateness bound.
- Scan shift, clock gating with ``scan_en`` high and gate-level runs are not
  covered here.
