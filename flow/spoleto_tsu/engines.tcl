source flow/common.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/geometry.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu floorplan

set block [ord::get_db_block]
set grid [engine_grid]
dict with grid {}

# SLOTS
# Engines that share a merge node sit in one column: (0,4), (2,6) and (1,5) in the lower band, with
# the lower row mirrored to face the south strip and the middle row mirrored to face the spine;
# (3,7) in the upper row, facing the north strip.
set left_x $column_x
set middle_x [expr {$column_x + $column_pitch}]
set right_x [expr {$column_x + 2 * $column_pitch}]
set slots [dict create \
  0 [list $left_x $lower_y $lower_orientation] \
  4 [list $left_x $middle_y $middle_orientation] \
  2 [list $middle_x $lower_y $lower_orientation] \
  6 [list $middle_x $middle_y $middle_orientation] \
  1 [list $right_x $lower_y $lower_orientation] \
  5 [list $right_x $middle_y $middle_orientation] \
  3 [list $middle_x $upper_y $upper_orientation] \
  7 [list $right_x $upper_y $upper_orientation]]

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
# The gap between the middle and upper rows holds no cells, so its rows are taken out. The left
# channel keeps its rows where it passes the gap.
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo
set channel_end [dbu [expr {$middle_x - $engine_halo}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $notch_y] || [$box yMax] > [dbu $upper_y]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set site_step [$row_site getWidth]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr removed
  if {[$box xMin] < $channel_end} {
    set sites [expr {($channel_end - [$box xMin]) / $site_step}]
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_step
  }
}
puts "$removed rows cut back to the left channel in the gap"

save_stage spoleto_tsu engines
