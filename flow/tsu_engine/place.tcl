source flow/common.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
load_stage tsu_engine taps
read_checked_sdc $constraints_dir/tsu_engine.func.sdc
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# Repair would give every scan input a tie cell of its own, so the SI ties are held as they are until stitching.
set_dont_touch [get_nets scan_tie_low_*]
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_engine_chains

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_constrained
check_macros
check_supplies {VDD VSS}

# REPORTS
set report_dir $build_dir/tsu_engine/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $report_dir/place_paths.rpt
report_design_area > $report_dir/place_area.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage tsu_engine placed
