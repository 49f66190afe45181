source flow/common.tcl
source flow/checks.tcl
source flow/tsu_engine/settings.tcl

read_corner_libraries $timing_corners
load_stage tsu_engine final
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/tsu_engine.func.sdc
source $platform_dir/setRC.tcl

set report_dir $build_dir/tsu_engine/reports
file mkdir $report_dir

# PARASITICS
# The kit has one set of extraction rules, so the three corner files hold the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/tsu_engine/final_SS.spef
foreach corner {TT FF} {
  file copy -force $build_dir/tsu_engine/final_SS.spef $build_dir/tsu_engine/final_$corner.spef
}
read_spef $build_dir/tsu_engine/final_SS.spef

# REPORTS
report_stage $timing_corners $report_dir/final.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.rpt
