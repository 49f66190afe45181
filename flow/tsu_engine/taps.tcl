source flow/common.tcl
source flow/tsu_engine/settings.tcl
source flow/scan_swap.tcl

read_libraries $corner
load_stage tsu_engine power

# TAPS
# The tap cell also closes each row end, so the short rows above and below the RAM stacks get taps too.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

swap_scan_flops $tie_group_size
global_connect

save_stage tsu_engine taps
