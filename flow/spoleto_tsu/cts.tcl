source flow/common.tcl
source flow/checks.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/constrained.tcl
source flow/spoleto_tsu/scan_enable.tcl

# The engines come in by their routed views, whose Liberty carries each engine's own insertion delay.
# The tree builder reads it, so the engines' clock pins are reached that much earlier than the top's registers.
set handoff_dir $build_dir/tsu_engine/handoff
read_corner_libraries $timing_corners [list $handoff_dir/tsu_engine.lef] \
  [dict create SS $handoff_dir/tsu_engine_SS.lib FF $handoff_dir/tsu_engine_FF.lib]
load_stage spoleto_tsu placed
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Settings of the router's own, where the make include gives them
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir

# PORT BUFFERS
# The clocks and scan_en, which is held by case analysis, are left out.
buffer_ports

# LANE 0 AND 1 PORT BUFFERS
# A port buffer goes to the free site nearest its pin. For lanes 0 and 1 that is the left channel
# beside the notch's corner, across the engine from their port stage, so each of these wires
# crossed the engine twice and one reached 551 ps of slew after routing. The buffers are moved
# into the port stage's region, below their pins, and legalized there.
set block [ord::get_db_block]
set group [$block findGroup lane_low_ports]
set port_box [lindex [[$block findRegion lane_low_ports] getBoundaries] 0]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[01]_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_x [[$bterm getBBox] xCenter]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match input* [$inst getName]]} {
      error "[$bterm getName] drives [$inst getName], not its port buffer"
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$port_box xMin]), [$port_box xMax] - $width)}]
    $inst setLocation $x [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    $group addInst $inst
    incr moved
  }
}
if {$moved != 64} {
  error "moved $moved lane 0 and 1 port buffers, expected 64"
}
detailed_placement

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
estimate_parasitics -placement
report_stage $timing_corners $report_dir/cts_tree.rpt

# REPAIR
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_constrained_reads
check_macros
check_supplies {VDD VSS}

# REPORTS
report_stage $timing_corners $report_dir/cts.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_scan_enable_tree $report_dir/cts_scan_enable.rpt

save_stage spoleto_tsu cts
