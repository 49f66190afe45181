r21: the order-free clusterer and the crossing tag, both levels from a clean checkout
=====================================================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a fresh clone of bdba9ea with an
empty ``build/``. The sources carry DR-14's order-free clusterer, DR-23's
crossing tag, DR-34's per-crossing threshold, the top's floorplan of r20 on
the larger engine, and the search-bound check. The layout built to GDS at
both levels. The engine's sign-off failed its mutant check, and because the
top's run shares that make recipe, it did not start. It was started by hand
on the same build, with ``signoff run signoff/spoleto_tsu.toml -j 4
--record``. The project's scripts ran in the make call, where the
search-bound check failed as expected.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (05d0dcb)
     - r21 (bdba9ea)
   * - engine sign-off
     - PASS (26 checks)
     - FAIL on mutants (26 checks pass)
   * - top sign-off
     - PASS (28 checks)
     - SIGNOFF FAIL on ``levels`` alone, which reads the engine's failed run; its other 28 checks pass
   * - engine setup SS / hold
     - +22.2 / +9.1 ps
     - +34.5 / +10.2 ps
   * - engine drop, mutants all / control
     - 0.48%, 27 of 30 / 20 of 20
     - 0.45%, 25 of 30 / 20 of 20
   * - engine synthesized cells / die
     - 30,946 / 156.924 by 79.65 um
     - 41,683 / 176.418 by 89.37 um
   * - top setup SS / hold
     - +88.0 / +6.8 ps
     - +153.0 / +6.3 ps
   * - top drop VDD / VSS (limit 1.3%)
     - 1.16 / 0.63%
     - 1.06% VDD, 0.88% VSS
   * - top worst slew (limit 320 ps)
     - 236 ps
     - met (worst 238 ps)
   * - top mutants, all / control
     - 29 of 30 / 15 of 20
     - 26 of 30 / 14 of 20
   * - top global route overflow
     - 1,091 tracks
     - 167 tracks
   * - top cells synthesized / final
     - 37,263 / 46,591
     - 37,700 / 48,084
   * - flat timing, SS setup / FF hold
     - +15.3 / +7.1 ps
     - +25.4 / +5.7 ps
   * - ``bench_cycles_per_crossing`` / completion slope
     - 20.38 / 22.03
     - 20.38 / 22.03
   * - search bound, worst search
     - not checked
     - 191 cycles against 168 (failed)

Engine mutants
--------------

The mutant check draws the same 30 mutants from the engine's RTL in every
run. Five survived::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  survivor 3 (all): rtl/engine/tsu_buffer_control.sv:124: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_buffer_control.drop_request
  survivor 5 (all): rtl/engine/tsu_cluster_store.sv:71: g_lane[2].u_clusterer.u_store.take[2] inverted as the condition of 'entry[k] <= candidate;'
  survivor 7 (all): rtl/engine/tsu_list_ram.sv:55: g_layer[2].g_buffer[0].u_list_ram.g_index.position[115] inverted
  survivor 12 (all): rtl/engine/tsu_extension_score.sv:51: 'phi_residual >= limit_neg' stuck at 1
  survivor 23 (all): rtl/engine/tsu_clusterer.sv:175: '~pair_phi2_below[pair(i, j)]' stuck at 1

Two of them lie in the new clusterer, and the top's bench, which tests the
engine where it stands, does not reach them. Cases added after r21 (4c1f7e2) catch the jump-index mutant, and the engine's mutant check on them reads 26 of 30 and 20 of 20 (a run of that check alone, folder ``build/mut_engine``), at the bar with no margin. The two clusterer survivors stay listed misses, and no release run has repeated the check yet.

Search bound
------------

::

  search_bound: 406 searches, 59 over their bound, longest 191 cycles against 168 (clumps from 490 every 22)
  search-bound: FAIL (exit 1)

The crossings added after r21 (the Spoleto-TSU plan, section Reads in
sequence) take up to 239 cycles. The miss is DR-29.

Layout
------

The engine reads 51.5% utilization by the project's measure, 0 route
markers and +34.5 ps at sign-off, on
``u_search.u_stage3.g_extension_front.prepare_data[1]`` into
``u_search.u_stage3.next_lo[1]``. The top's global route ends with 167 tracks
of overflow (1,091 in r19), because the lane 0 and 1 port buffers now stay
with their port stage in the spine (r20), and the detailed route with no
marker. The bump points written from the layout of 88424e3 are identical to
those that the final DEF of r21 gives.

The top's run did not come from the make recipe. It passed 28 checks and
failed ``levels``, which reads the engine's failed run::

  SIGNOFF FAIL tsu_engine (not signed off): 26 passed; failed: mutants
  SIGNOFF FAIL spoleto_tsu (not signed off): 28 passed; failed: levels
  slack setup/func/SS 0.15297 ns (at least 0), seed_ready to u_merge_root.out_valid$_DFFE_PP_/D
  slack hold/func/FF 0.006289 ns (at least 0), lane3_data[24] to u_lane_pipe_high.stages[0][56]$_DFF_P_/D
  ir drop/VDD 1.0637 % (at most 1.3), 7.45 mV at u_engine_5 (464.913, 168.906)

The top's mutant check caught 26 of 30 and 14 of 20 in control logic, both
at their bars with no margin. Its DRC ran on 381 of 1,904 windows with no
marker beyond a stock block's classes. Top power in the workload run is
304.1 mW, with each engine at 35.2 mW.

.. image:: r21_top_final.png
   :alt: the routed top of run r21
