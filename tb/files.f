+incdir+tb
rtl/common/tsu_clock_gate.sv
rtl/common/tsu_reset_sync.sv
rtl/common/tsu_sync.sv
rtl/engine/tsu_buffer_control.sv
rtl/engine/tsu_candidate_queue.sv
rtl/engine/tsu_cluster_store.sv
rtl/engine/tsu_clusterer.sv
rtl/engine/tsu_config_bank.sv
rtl/engine/tsu_doublet_score.sv
rtl/engine/tsu_engine.sv
rtl/engine/tsu_engine_config.sv
rtl/engine/tsu_extension_score.sv
rtl/engine/tsu_list_ram.sv
rtl/engine/tsu_search.sv
rtl/engine/tsu_search_stage.sv
rtl/engine/tsu_seed_output.sv
rtl/top/spoleto_tsu.sv
rtl/top/tsu_ahb_slave.sv
rtl/top/tsu_center_stage.sv
rtl/top/tsu_config_master.sv
rtl/top/tsu_dist_half.sv
rtl/top/tsu_engine_group.sv
rtl/top/tsu_fifo.sv
rtl/top/tsu_lane.sv
rtl/top/tsu_merge_node.sv
rtl/top/tsu_number_queue.sv
rtl/top/tsu_pipe.sv
model/fakeram7_64x28.sv
model/tsu_model_pkg.sv
tb/tsu_bench_pkg.sv
tb/spoleto_tsu_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
