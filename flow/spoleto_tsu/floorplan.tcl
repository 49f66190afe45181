source flow/common.tcl
source flow/spoleto_tsu/settings.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
read_verilog $build_dir/spoleto_tsu/synth/spoleto_tsu.v
link_design spoleto_tsu

# GRID OF ENGINES
# Three columns and three rows of engines, less the top-left slot that the link receiver takes.
# Column pitch is kept on the engine pin grid so that the copies' pins stay on tracks.
set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set engine [[ord::get_db] findMaster $engine_master]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]

set column_pitch [snap [expr {$engine_width + $vertical_channel}] $engine_pin_grid]
set spine [snap $spine_channel $row_height]
set gap [expr {round($upper_row_gap / $row_height) * $row_height}]
set strip [expr {round($top_strip / $row_height) * $row_height}]
set middle_y [expr {$engine_height + $spine}]
set upper_y [expr {$middle_y + $engine_height + $gap}]

set die_width [expr {2 * $column_pitch + $engine_width}]
set die_height [expr {$upper_y + $engine_height + $strip}]
set notch_x $column_pitch
set notch_y [expr {$middle_y + $engine_height}]
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, channels %.3f (vertical) %.3f (spine)" \
  $die_width $die_height $notch_x [expr {$die_height - $notch_y}] [expr {$column_pitch - $engine_width}] $spine]

# OUTLINE
set outline [list 0 0 $die_width 0 $die_width $die_height $notch_x $die_height $notch_x $notch_y 0 $notch_y]
initialize_floorplan -site $site_name -die_area $outline -core_area $outline

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# NOTCH EDGE ROW
# The straps end on the notch's lower edge, so the upper rail of the row just under it gets no via
# left of the notch's inner corner. That row is cut back to start at the corner.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != [dbu $notch_y] || [$box xMin] >= [dbu $notch_x]} {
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
