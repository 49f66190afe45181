source flow/common.tcl
source flow/checks.tcl
source flow/scan_stitch.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/geometry.tcl
source flow/spoleto_tsu/scan_enable.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu taps
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Settings of the router's own, where the make include gives them
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}

# LANE 0 AND 1 PORT STAGE
# The pins' M7 wires cross the middle engine of the left column, and the first stage of these lanes
# is held in the spine where they come down, beside the left channel. Left free, the placer draws it
# into the north strip, 80 um from the pins.
set grid [engine_grid]
set block [ord::get_db_block]
dict with grid {}
set spine_low [expr {$lower_y + $engine_height}]
set middle_x [expr {$column_x + $column_pitch}]
set port_box [list [expr {$notch_x - $low_lane_pins}] [expr {$spine_low + $engine_halo}] \
  [expr {$middle_x - $engine_halo}] [expr {$middle_y - $engine_halo}]]
set region [odb::dbRegion_create $block lane_low_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $port_box {dbu $value}]
set group [odb::dbGroup_create $region lane_low_ports]
foreach inst [get_cells -quiet {u_lane_pipe_low.stages[0]*}] {
  $group addInst [sta::sta_to_db_inst $inst]
}
if {[llength [$group getInsts]] != 64} {
  error "lane 0 and 1 port stage has [llength [$group getInsts]] registers, expected 64"
}

# CHANNEL DENSITY
# Cells in the spine and the vertical channels take the tracks that the engine pins need,
# so these carry a partial blockage and the strips take the rest. The lane 0 and 1 port stage
# is left out of it, because the detailed placer does not fit a fenced group under one. The
# blockages act on global placement alone: the detailed placer takes them as hard, taps included.
set channel_blockages {}
set trunk_x [expr {$middle_x + $engine_width}]
foreach {box density} [list \
  [list $column_x $spine_low [lindex $port_box 0] $middle_y] $channel_density \
  [list [lindex $port_box 2] $spine_low $die_width $middle_y] $channel_density \
  [list $notch_x $lower_y $middle_x $spine_low] $channel_density \
  [list $notch_x $middle_y $middle_x $notch_y] $channel_density \
  [list $trunk_x $lower_y [expr {$middle_x + $column_pitch}] [expr {$upper_y + $engine_height}]] $trunk_density] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setMaxDensity [expr {100 * $density}]
  lappend channel_blockages $blockage
}

# GLOBAL PLACEMENT
# Repair would give every scan input a tie cell of its own, so the SI ties are held as they are until stitching.
# The nets of the scan ports are held through global placement, which would otherwise put inverter
# pairs on them. The stitch follows them to the engines' chains through buffers alone, and the
# scan enable tree is built on the bare scan_en net.
set_dont_touch [get_nets scan_tie_low_*]
set scan_port_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in\[|out\[|en$)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
    lappend scan_port_nets [$bterm getName]
  }
}
global_placement -timing_driven -density $place_density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach port $scan_port_nets {
  [[$block findBTerm $port] getNet] setDoNotTouch 0
}

# SCAN CHAINS
stitch_top_chains $engine_master

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir

# SCAN ENABLE TREE
# Global placement leaves some flops over the engines, so the flops are legalized first and the
# tree is built to where they stand.
detailed_placement
build_scan_enable_tree $report_dir/scan_enable.rpt

# REPAIR
# Slew, load and fanout are repaired only where the timer lists a violation.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_constrained
check_macros
check_supplies {VDD VSS}

# REPORTS
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $report_dir/place_paths.rpt
report_design_area > $report_dir/place_area.rpt
report_worst_slack -max
report_tns
report_design_area
report_scan_enable_tree $report_dir/place_scan_enable.rpt

save_stage spoleto_tsu placed
