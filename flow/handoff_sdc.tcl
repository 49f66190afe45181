source flow/common.tcl
source flow/checks.tcl

# One mode a session. The port budgets are placed at the clock arrivals of the routed block, so the
# constraints are read as the sign-off reads them and written out resolved, with no sourced helper.
set level [env_or HANDOFF_LEVEL tsu_engine]
set mode [env_or HANDOFF_MODE func]
if {$level eq "spoleto_tsu"} {
  set engine_dir $build_dir/tsu_engine/handoff
  read_libraries SS [list $engine_dir/tsu_engine.lef] [list $engine_dir/tsu_engine_SS.lib]
} else {
  read_libraries SS
}
load_stage $level final
read_spef $build_dir/$level/final_SS.spef

set ::clock_tree_built 1
read_checked_sdc $constraints_dir/$level.$mode.sdc

set handoff_dir $build_dir/$level/handoff
file mkdir $handoff_dir
write_sdc -no_timestamp -digits 4 $handoff_dir/$level.$mode.sdc
puts "$level.$mode.sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
