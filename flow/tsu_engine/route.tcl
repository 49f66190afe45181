source flow/common.tcl
source flow/checks.tcl
source flow/tsu_engine/settings.tcl

read_corner_libraries $timing_corners
load_stage tsu_engine cts
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/tsu_engine.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use

set report_dir $build_dir/tsu_engine/reports
file mkdir $report_dir

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $timing_corners $report_dir/route_global.rpt

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage $timing_corners $report_dir/route_repaired.rpt

# FILL
# Decap cells carry M1 shapes of their own, so every row is filled ahead of detailed routing,
# which then routes around them.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# CHECKS
check_constrained
check_supplies {VDD VSS}

save_stage tsu_engine routed
