source flow/common.tcl
source flow/handoff_check.tcl

# A scan flop and a clock gate behind a buffer on scan_en, as in the engine, with scan_en held by
# case analysis. HANDOFF_CHECK_FREE releases it before the view is written, and with
# HANDOFF_CHECK_WRITE at 0 the view given is only checked.
set view [env_or HANDOFF_CHECK_VIEW $build_dir/handoff_check/view_scan_block_TT.lib]
read_libraries TT
read_verilog tests/cases/view_scan_block.v
link_design view_scan_block
read_sdc tests/cases/view_scan_block.sdc
if {[env_or HANDOFF_CHECK_FREE 0]} {
  unset_case_analysis [get_ports scan_en]
}
if {[env_or HANDOFF_CHECK_WRITE 1]} {
  file mkdir [file dirname $view]
  write_timing_model -library_name view_scan_block_TT $view
}
check_view view_scan_block_TT view_scan_block $view {clk}
