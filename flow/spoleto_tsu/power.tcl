source flow/common.tcl
source flow/spoleto_tsu/settings.tcl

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
# M7 straps cross every engine at right angles to its M6 straps, and drop the rails in the channels.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 -pitch $m7_strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing 1.6 -pitch $m8_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing 1.6 -pitch $m9_strap_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M7}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays here break the cut spacing rules of V8.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# The default V6 arrays stand closer than the spacing rule allows.
define_pdn_grid -name engine -macro -cells $engine_master
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage spoleto_tsu power
