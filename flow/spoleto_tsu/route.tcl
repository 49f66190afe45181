source flow/common.tcl
source flow/checks.tcl
source flow/spoleto_tsu/settings.tcl

set handoff_dir $build_dir/tsu_engine/handoff
read_corner_libraries $timing_corners [list $handoff_dir/tsu_engine.lef] \
  [dict create SS $handoff_dir/tsu_engine_SS.lib FF $handoff_dir/tsu_engine_FF.lib]
load_stage spoleto_tsu cts
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# GLOBAL ROUTE
# The spine and the strip are the only ways across the engines on the horizontal layers, and they
# overflow. The route goes on with the overflow so that detailed routing shows where and how much.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_stage $timing_corners $report_dir/route_global.rpt

# REPAIR
# Repair on routes that detour round the overflow only adds buffers (22,000 in one trial, and 600 ps
# of setup lost), and these crowd the same channels. It is left out until the floorplan routes.

# FILL
# Decap cells carry M1 shapes of their own, so every row is filled ahead of detailed routing,
# which then routes around them.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# CHECKS
check_macros
check_supplies {VDD VSS}

save_stage spoleto_tsu routed
