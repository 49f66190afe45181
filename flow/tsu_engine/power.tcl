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
# The M6 straps are the block's supply pins, at 5.4 um so that a pair crosses every RAM. M5 runs at
# half that pitch, because an M1 rail alone took 4 mV to a clock buffer midway between straps 5.4 um apart.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.35
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM GRID
# Each RAM draws its current through M4 bars across its full width, so M5 is doubled over it. The
# halo must stay under half the gap between RAMs, or pdngen trims the straps of neighbouring RAMs
# short of their outer bars and of the M6 straps.
define_pdn_grid -name list_ram -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid list_ram -layer M5 -width $sram_strap_width -spacing 0.072 -pitch $sram_strap_pitch -offset 0.675
add_pdn_connect -grid list_ram -layers {M4 M5}
add_pdn_connect -grid list_ram -layers {M5 M6}

pdngen

# SINGLE V1 UNDER THE STRAPS
# Each row of three V1 cuts that pdngen puts under a core strap becomes one cut in the middle of the
# stack. The outer cuts of the row lacked an M2 end-cap of more than 5 nm, so a signal via on the next
# M2 track within 30 nm of their corner broke V1.S.3. The single cut lies 41 nm inside the V2 array's M2.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set params [odb::dbViaParams]
$params setBottomLayer [$tech findLayer M1]
$params setCutLayer [$tech findLayer V1]
$params setTopLayer [$tech findLayer M2]
$params setXCutSize [dbu 0.018]
$params setYCutSize [dbu 0.018]
$params setXTopEnclosure [dbu 0.002]
$params setNumCutRows 1
$params setNumCutCols 1
set single_via [odb::dbVia_create $block rail_via1_single]
$single_via setViaParams $params

set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rows {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M1"} {
        lappend rows $box
      }
    }
    foreach box $rows {
      set x [$box xCenter]
      set y [$box yCenter]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $single_via $x $y $type
      incr replaced
    }
  }
}
puts "$replaced V1 rows under the straps reduced to one cut"

save_stage tsu_engine power
