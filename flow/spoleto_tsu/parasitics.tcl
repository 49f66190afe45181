source flow/common.tcl
source flow/checks.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/constrained.tcl

set handoff_dir $build_dir/tsu_engine/handoff
read_corner_libraries $timing_corners [list $handoff_dir/tsu_engine.lef] \
  [dict create SS $handoff_dir/tsu_engine_SS.lib FF $handoff_dir/tsu_engine_FF.lib]
load_stage spoleto_tsu final
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
source $platform_dir/setRC.tcl

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir

# PARASITICS
# The kit has one set of extraction rules, so the three corner files hold the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/spoleto_tsu/final_SS.spef
foreach corner {TT FF} {
  file copy -force $build_dir/spoleto_tsu/final_SS.spef $build_dir/spoleto_tsu/final_$corner.spef
}
read_spef $build_dir/spoleto_tsu/final_SS.spef

# CHECKS
check_constrained_reads

# REPORTS
report_stage $timing_corners $report_dir/final.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.rpt
