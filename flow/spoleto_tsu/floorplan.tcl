source flow/common.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/geometry.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
read_verilog $build_dir/spoleto_tsu/synth/spoleto_tsu.v
link_design spoleto_tsu

# GRID OF ENGINES
# Three columns and three rows of engines, less the top-left slot that the link receiver takes.
# A strip along the south edge takes the pins of the lower row, which faces it.
set grid [engine_grid]
dict with grid {}
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% of the width, %.1f%% of the height)" \
  $die_width $die_height $notch_x [expr {$die_height - $notch_y}] \
  [expr {100 * $notch_x / $die_width}] [expr {100 * ($die_height - $notch_y) / $die_height}]]
puts [format "channels %.3f (vertical) %.3f (spine), strips %.3f (south) %.3f (north), margins %.3f (west) %.3f (north)" \
  [expr {$column_pitch - $engine_width}] [expr {$middle_y - $lower_y - $engine_height}] $lower_y \
  [expr {$cell_top - $upper_y - $engine_height}] $column_x [expr {$die_height - $cell_top}]]

# OUTLINE
set outline [list 0 0 $die_width 0 $die_width $die_height $notch_x $die_height $notch_x $notch_y 0 $notch_y]
initialize_floorplan -site $site_name -die_area $outline -core_area $outline

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# NOTCH EDGE ROWS
# The straps end on the notch's lower edge, and the grid cannot reach the rails of the rows within
# a halo under it left of the notch's inner corner. Those rows are cut back to start at the corner.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu $notch_y] || [$box yMax] <= [dbu [expr {$notch_y - $engine_halo}]] || [$box xMin] >= [dbu $notch_x]} {
    continue
  }
  set row_site [$row getSite]
  set site_step [$row_site getWidth]
  set start [expr {int(ceil(double([dbu $notch_x]) / $site_step)) * $site_step}]
  set sites [expr {([$box xMax] - $start) / $site_step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start [$box yMin] $orient HORIZONTAL $sites $site_step
  puts [format "row %s cut back to start at %.3f um" $name [microns $start]]
}

# MARGINS
# The west strip and the north margin take no cells. Rows above the top strip are removed, and
# rows of the lower band start at the west strip's east edge.
set removed 0
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $cell_top]} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  if {[$box xMin] >= [dbu $column_x]} {
    continue
  }
  set row_site [$row getSite]
  set site_step [$row_site getWidth]
  set start [expr {int(ceil(double([dbu $column_x]) / $site_step)) * $site_step}]
  set sites [expr {([$box xMax] - $start) / $site_step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start [$box yMin] $orient HORIZONTAL $sites $site_step
  incr cut
}
puts "$removed rows removed from the north margin, $cut rows cut back to the west strip's edge"

# LINK RECEIVER
# The notch lies outside the die, and is blocked for placement and on every routing layer as well,
# so that no step that works on the bounding box can use it. The routing blockage stands back from
# the notch edges by a little more than the widest spacing rule, to keep the lane pins there legal.
odb::dbBlockage_create $block [dbu 0] [dbu $notch_y] [dbu $notch_x] [dbu $die_height]
set setback 0.2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu 0] [dbu [expr {$notch_y + $setback}]] \
      [dbu [expr {$notch_x - $setback}]] [dbu $die_height]
  }
}

save_stage spoleto_tsu floorplan
