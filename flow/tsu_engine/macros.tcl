source flow/common.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
load_stage tsu_engine floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# LIST RAMS
# Sorted by hierarchical name, the first four hold layers 1 and 2 and go west.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $rams]"
}
set master [[ord::get_db] findMaster $sram_master]
set ram_width [microns [$master getWidth]]
set ram_height [microns [$master getHeight]]

# STACKS
# Both stacks are centred on the core height and listed from north to south. Each RAM foot is snapped
# to a common multiple of the row height, the M4 pitch and the M6 strap pitch, so that the RAM pins lie
# on tracks and every RAM has the same supply pair of M6 straps across its middle.
# The RAMs stand apart because, abutted, the router could not reach rd_out[0], 48 nm above the foot of
# its RAM, without breaking M4 spacing to the RAM below.
set ram_pitch [expr {$ram_height + $ram_gap}]
set stack_height [expr {3 * $ram_pitch + $ram_height}]
set stack_ly [snap [expr {($core_ly + $core_uy - $stack_height) / 2}] $macro_y_grid]
set stack_uy [expr {$stack_ly + $stack_height}]
set west_x $core_lx
set east_x [expr {$core_ux - $ram_width}]
for {set i 0} {$i < 4} {incr i} {
  set y [expr {$stack_uy - $i * $ram_pitch - $ram_height}]
  place_macro -macro_name [lindex $rams $i] -location [list $west_x $y] -orientation $west_orientation -exact
  place_macro -macro_name [lindex $rams [expr {$i + 4}]] -location [list $east_x $y] -orientation $east_orientation -exact
}
foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# The halo is hard on every side. Beyond it, a soft strip on the pin side stays empty in global
# placement so that the hold buffers of the clock tree stage can be legalized next to the pins.
set west_ux [expr {$west_x + $ram_width}]
set east_lx $east_x
set halo_ly [expr {$stack_ly - $macro_halo}]
set halo_uy [expr {$stack_uy + $macro_halo}]
set blockage [odb::dbBlockage_create $block [dbu $core_lx] [dbu $halo_ly] [dbu [expr {$west_ux + $macro_halo}]] [dbu $halo_uy]]
set blockage [odb::dbBlockage_create $block [dbu [expr {$east_lx - $macro_halo}]] [dbu $halo_ly] [dbu $core_ux] [dbu $halo_uy]]
set west_strip_lx [expr {$west_ux + $macro_halo}]
set blockage [odb::dbBlockage_create $block [dbu $west_strip_lx] [dbu $halo_ly] [dbu [expr {$west_strip_lx + $macro_pin_keepout}]] [dbu $halo_uy]]
$blockage setSoft
set east_strip_ux [expr {$east_lx - $macro_halo}]
set blockage [odb::dbBlockage_create $block [dbu [expr {$east_strip_ux - $macro_pin_keepout}]] [dbu $halo_ly] [dbu $east_strip_ux] [dbu $halo_uy]]
$blockage setSoft

# ROWS
# Rows are cut up to the middle of each gap between RAMs. Rows left in a gap would lie under the
# stack's hard keep-out, with taps at their ends that no legalizer accepts there.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {max($macro_halo, $ram_gap / 2)}]

save_stage tsu_engine macros
