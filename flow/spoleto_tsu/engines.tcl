source flow/common.tcl
source flow/spoleto_tsu/settings.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu floorplan

set block [ord::get_db_block]
set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set engine [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set column_pitch [snap [expr {$engine_width + $vertical_channel}] $engine_pin_grid]
set middle_y [expr {$engine_height + [snap $spine_channel $row_height]}]
set upper_y [expr {$middle_y + $engine_height + round($upper_row_gap / $row_height) * $row_height}]

# SLOTS
# Engines that share a merge node sit in one column: (0,4), (2,6) and (1,5) in the lower band,
# lower row facing up and middle row mirrored to face down onto the spine; (3,7) in the upper row.
set slots [dict create \
  0 [list 0 0 $lower_orientation] \
  4 [list 0 $middle_y $middle_orientation] \
  2 [list $column_pitch 0 $lower_orientation] \
  6 [list $column_pitch $middle_y $middle_orientation] \
  1 [list [expr {2 * $column_pitch}] 0 $lower_orientation] \
  5 [list [expr {2 * $column_pitch}] $middle_y $middle_orientation] \
  3 [list $column_pitch $upper_y $upper_orientation] \
  7 [list [expr {2 * $column_pitch}] $upper_y $upper_orientation]]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> index] || ![dict exists $slots $index] || $index in $placed} {
    error "cannot tell the engine number of $name"
  }
  lassign [dict get $slots $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $index
}
if {[llength $placed] != 8} {
  error "placed [llength $placed] engines, expected 8"
}

# ROWS
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo

save_stage spoleto_tsu engines
