source flow/common.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
read_verilog $build_dir/tsu_engine/synth/tsu_engine.v
link_design tsu_engine

# AREA
# Flops are counted at the size of their scan twin, which replaces them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# CORE
# The free core, less the RAM stacks and their hard halos as the utilization measure counts them, is
# sized for the cell area that the final layout will hold at the target utilization.
set site [find_site $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set master [[ord::get_db] findMaster $sram_master]
set ram_width [microns [$master getWidth]]
set ram_height [microns [$master getHeight]]
set stack_height [expr {4 * $ram_height + 3 * $ram_gap + 2 * $macro_halo}]
set stack_area [expr {2 * ($ram_width + $macro_halo) * $stack_height}]
set free_area [expr {$cell_area * $layout_growth / $utilization}]
set core_area [expr {$free_area + $stack_area}]
puts [format "free area %.1f um2 for the cells, %.1f um2 under the RAM stacks" $free_area $stack_area]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

save_stage tsu_engine floorplan
