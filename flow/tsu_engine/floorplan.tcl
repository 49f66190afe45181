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
# The free core is the core less the RAM stacks and their hard halos, as the utilization measure
# counts it. The expected utilization is that of the cells that the final layout will hold.
set site [find_site $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set master [[ord::get_db] findMaster $sram_master]
set ram_width [microns [$master getWidth]]
set ram_height [microns [$master getHeight]]
set stack_height [expr {4 * $ram_height + 3 * $ram_gap + 2 * $macro_halo}]
set stack_area [expr {2 * ($ram_width + $macro_halo) * $stack_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set free_area [expr {$core_width * $core_height - $stack_area}]
puts [format "core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]
puts [format "free area %.1f um2, %.1f um2 under the RAM stacks, expected utilization %.1f%% (sized for %.0f%%)" \
  $free_area $stack_area [expr {100.0 * $cell_area * $layout_growth / $free_area}] [expr {100.0 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

save_stage tsu_engine floorplan
