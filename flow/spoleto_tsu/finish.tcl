source flow/common.tcl
source flow/checks.tcl
source flow/spoleto_tsu/settings.tcl

set handoff_dir $build_dir/tsu_engine/handoff
read_corner_libraries $timing_corners [list $handoff_dir/tsu_engine.lef] \
  [dict create SS $handoff_dir/tsu_engine_SS.lib FF $handoff_dir/tsu_engine_FF.lib]
load_stage spoleto_tsu eco

# FINAL DATABASE
# The database and the DEF are written in a session that extracts nothing, because extraction
# drops the router's patches.
global_connect
check_placement
check_macros
check_supplies {VDD VSS}
save_stage spoleto_tsu final
write_verilog -remove_cells [final_fill_masters] $build_dir/spoleto_tsu/final.v
