source flow/common.tcl
source flow/checks.tcl
source flow/handoff_check.tcl
source flow/tsu_engine/settings.tcl

# One corner per session: with several loaded, a view takes another corner's clock-to-output.
set view_corner [env_or VIEW_CORNER SS]
read_libraries $view_corner
load_stage tsu_engine final

set handoff_dir $build_dir/tsu_engine/handoff
file mkdir $handoff_dir

# CONSTRAINTS
# Port drivers stay out of the views, because write_timing_model would fold the clock port's
# driver into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/tsu_engine.func.sdc
# scan_en is freed, so that the view carries setup and hold arcs into the scan flops and clock gates.
unset_case_analysis [get_ports scan_en]
read_spef $build_dir/tsu_engine/final_$view_corner.spef

# VIEWS
write_timing_model -library_name tsu_engine_$view_corner $handoff_dir/tsu_engine_$view_corner.lib
file copy -force $build_dir/tsu_engine/final_$view_corner.spef $handoff_dir/tsu_engine_$view_corner.spef
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/tsu_engine.lef
  file copy -force $build_dir/tsu_engine/final.v $handoff_dir/tsu_engine.v
}

# VIEW CHECK
check_view tsu_engine_$view_corner tsu_engine $handoff_dir/tsu_engine_$view_corner.lib {clk}
