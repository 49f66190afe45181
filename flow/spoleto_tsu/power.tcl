source flow/common.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/geometry.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry power alone and form the mesh that the bumps feed; M9 straps are the supply pins.
# Both are dense, because the engines draw most of the current. M7 drops the rails in the channels.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $core_m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset 5.4
# Default V6 arrays at the top of the rail stacks stand closer than the spacing rule allows.
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays here break the cut spacing rules of V8.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# Each engine draws about 55 mA through the M7 straps that cross its M6 straps, and the worst drop
# on the die is at the engines. A grid over each column adds a pair of M7 straps midway between
# each two core pairs. The default V6 arrays stand closer than the spacing rule allows.
set column_pitch [dict get [engine_grid] column_pitch]
foreach column {0 1 2} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master && [lindex [$inst getOrigin] 0] == [dbu [expr {$column * $column_pitch}]]} {
      lappend names [$inst getName]
    }
  }
  set offset [expr {fmod($core_m7_offset + $m7_strap_pitch / 2 - $column * $column_pitch + 100 * $m7_strap_pitch, $m7_strap_pitch)}]
  define_pdn_grid -name engine_$column -macro -instances $names
  add_pdn_stripe -grid engine_$column -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $offset
  add_pdn_connect -grid engine_$column -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid engine_$column -layers {M7 M8}
}

pdngen

save_stage spoleto_tsu power
