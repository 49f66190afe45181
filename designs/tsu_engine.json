{
  "top": "tsu_engine",
  "files": [
    "rtl/common/tsu_clock_gate.sv",
    "rtl/common/tsu_reset_sync.sv",
    "rtl/common/tsu_sync.sv",
    "rtl/engine/tsu_buffer_control.sv",
    "rtl/engine/tsu_candidate_queue.sv",
    "rtl/engine/tsu_cluster_store.sv",
    "rtl/engine/tsu_clusterer.sv",
    "rtl/engine/tsu_config_bank.sv",
    "rtl/engine/tsu_doublet_score.sv",
    "rtl/engine/tsu_engine.sv",
    "rtl/engine/tsu_engine_config.sv",
    "rtl/engine/tsu_extension_score.sv",
    "rtl/engine/tsu_list_ram.sv",
    "rtl/engine/tsu_search.sv",
    "rtl/engine/tsu_search_stage.sv",
    "rtl/engine/tsu_seed_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.134,
      "target_ns": 1.134
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spoleto_tsu_tb",
    "files": [
      "rtl/common/tsu_clock_gate.sv",
      "rtl/common/tsu_reset_sync.sv",
      "rtl/common/tsu_sync.sv",
      "rtl/top/spoleto_tsu.sv",
      "rtl/top/tsu_ahb_slave.sv",
      "rtl/top/tsu_center_stage.sv",
      "rtl/top/tsu_config_master.sv",
      "rtl/top/tsu_dist_half.sv",
      "rtl/top/tsu_engine_group.sv",
      "rtl/top/tsu_fifo.sv",
      "rtl/top/tsu_lane.sv",
      "rtl/top/tsu_merge_node.sv",
      "rtl/top/tsu_number_queue.sv",
      "rtl/top/tsu_pipe.sv",
      "model/fakeram7_64x28.sv",
      "model/tsu_model_pkg.sv",
      "tb/tsu_bench_pkg.sv",
      "tb/spoleto_tsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_dense",
      "+test=dr2_sparse",
      "+test=dr3_core_reset",
      "+test=dr4_stall",
      "+test=dr5_sequence",
      "+test=dr6_burst",
      "+test=dr8_residual",
      "+test=review",
      "+test=resets",
      "+test=ahb",
      "+test=random"
    ],
    "instance": "dut.u_engine_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tsu_model_pkg.sv",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsu_engine/settings.tcl",
    "sdc": [
      "constraints/tsu_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
