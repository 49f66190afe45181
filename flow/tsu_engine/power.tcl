source flow/common.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
load_stage tsu_engine pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Straps at 5.4 um keep an M6 pair over every RAM, which is 6 um tall, and the rails short enough
# for the engine's share of the static drop. The M6 straps are the block's supply pins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.35
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM GRID
# Each RAM draws its current through M4 bars across its full width, so M5 is doubled over it.
define_pdn_grid -name list_ram -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid list_ram -layer M5 -width $sram_strap_width -spacing 0.072 -pitch $sram_strap_pitch -offset 0.675
add_pdn_connect -grid list_ram -layers {M4 M5}
add_pdn_connect -grid list_ram -layers {M5 M6}

pdngen

save_stage tsu_engine power
