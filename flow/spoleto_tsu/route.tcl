source flow/common.tcl
source flow/checks.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/constrained.tcl
source flow/spoleto_tsu/scan_enable.tcl

set handoff_dir $build_dir/tsu_engine/handoff
read_corner_libraries $timing_corners [list $handoff_dir/tsu_engine.lef] \
  [dict create SS $handoff_dir/tsu_engine_SS.lib FF $handoff_dir/tsu_engine_FF.lib]
load_stage spoleto_tsu cts
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use

# Settings of the router's own, where the make include gives them
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# GLOBAL ROUTE
# The rail feed's via stacks leave the spine short of horizontal tracks where it meets the left
# vertical channel, and the global router ends there with overflow. The detailed router clears it,
# so the overflow is reported here and judged by the router's markers and the sign-off's DRC.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_stage $timing_corners $report_dir/route_global.rpt

# REPAIR
# Slew, load and fanout are repaired only where the timer lists a violation on the global routes.
global_route -start_incremental
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage $timing_corners $report_dir/route_repaired.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_hold.rpt
check_constrained_reads

# BUFFERS BY KIND
# Each step names its buffers, so the kinds are told apart by name.
set kinds [dict create repair 0 hold 0 clock_tree 0 scan_enable_tree 0 ports 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  switch -glob [$inst getName] {
    scan_enable_* { dict incr kinds scan_enable_tree }
    clkbuf* { dict incr kinds clock_tree }
    hold* { dict incr kinds hold }
    input* - output* { dict incr kinds ports }
    default { dict incr kinds repair }
  }
}
set handle [open $report_dir/route_buffers.rpt w]
dict for {kind count} $kinds {
  puts $handle "$kind $count"
}
close $handle
report_scan_enable_tree $report_dir/route_scan_enable.rpt

# FILL
# Decap cells carry M1 shapes of their own, so every row is filled ahead of detailed routing,
# which then routes around them.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# CHECKS
check_macros
check_supplies {VDD VSS}

save_stage spoleto_tsu routed
