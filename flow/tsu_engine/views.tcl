source flow/common.tcl
source flow/tsu_engine/settings.tcl

# One corner per session: with several loaded, a view takes another corner's clock-to-output.
set view_corner [env_or VIEW_CORNER SS]
read_libraries $view_corner
load_stage tsu_engine placed

set view_dir $build_dir/tsu_engine/views
file mkdir $view_dir

# CONSTRAINTS
# The constraints leave port drivers out under this flag, because write_timing_model would fold
# the clock port's driver into every arc.
set ::sdc_without_drivers 1
read_sdc $constraints_dir/tsu_engine.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name tsu_engine_$view_corner $view_dir/tsu_engine_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tsu_engine.lef
}
