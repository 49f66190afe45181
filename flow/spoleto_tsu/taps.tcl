source flow/common.tcl
source flow/spoleto_tsu/settings.tcl
source flow/scan_swap.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu power

# TAPS
# The tap cell also closes each row end, so the short rows in the channels get taps at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

swap_scan_flops $tie_group_size
global_connect

save_stage spoleto_tsu taps
