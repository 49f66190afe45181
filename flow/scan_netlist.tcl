source flow/common.tcl

set level [env_or SCAN_LEVEL tsu_engine]
source flow/$level/settings.tcl

set view_dir $build_dir/tsu_engine/views
if {$level eq "spoleto_tsu"} {
  read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
} else {
  read_libraries $corner
}
load_stage $level placed

file mkdir $build_dir/$level/scan
write_verilog $build_dir/$level/scan/$level.v
