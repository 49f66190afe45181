source flow/common.tcl
source flow/checks.tcl
source flow/tsu_engine/settings.tcl

read_corner_libraries $timing_corners
load_stage tsu_engine routed

# FINAL DATABASE
# The database and the DEF are written in a session that extracts nothing, because extraction
# drops the router's patches.
global_connect
check_placement
check_supplies {VDD VSS}
save_stage tsu_engine final
write_verilog -remove_cells [final_fill_masters] $build_dir/tsu_engine/final.v
