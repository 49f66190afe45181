source flow/common.tcl

foreach name {LAYOUT_DEF LAYOUT_IMAGE} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set extra_lefs [env_or LAYOUT_LEFS {}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $platform_dir/lef/$sram_master.lef $extra_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PIN MARKS
# At a few hundred pixels a pin of half a micron does not show, so each signal pin gets a square
# mark on its own layer. The mark is made in memory only and never written back.
set block [ord::get_db_block]
set half [expr {round([env_or LAYOUT_PIN_MARK 3.0] * [$block getDbUnitsPerMicron] / 2)}]
set marked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {$box eq ""} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBox_create $bpin [$box getTechLayer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr marked
  }
}
puts "$marked pins marked"

# VIEW
# Supply straps, clock wires, fill, taps and the blocks' obstructions are left out. Signal nets stay,
# because the pins are drawn with them, so a placed DEF gives the plainest picture. What remains is
# the outline of each block, the cells drawn even where they are below a pixel, the placement
# blockages and the pin marks.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Clock {Instances/Physical/Fill cell}
    Instances/Physical/Welltap Instances/Physical/Endcap Misc/Instances/Blockages Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Misc/Detailed view} true]

save_image -width [env_or LAYOUT_WIDTH 560] {*}$options $::env(LAYOUT_IMAGE)
