source flow/common.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
read_db [env_or PIN_SOURCE $build_dir/tsu_engine/pins.odb]

set block [ord::get_db_block]
set lines [list "# Written by flow/tsu_engine/pin_freeze.tcl from the pins stage database; do not edit."]
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
foreach name [lsort -dictionary $names] {
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port $name has no single pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMax] != [[$block getDieArea] yMax]} {
    error "port $name is not on the north edge"
  }
  lappend lines [format "place_pin -pin_name {%s} -layer %s -location \[list \[expr {%.3f + \$pin_shift}\] \$north_pin_y\] -pin_size {%.3f %.3f}" \
    $name [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [$box getDX]] [microns [$box getDY]]]
}
set handle [open flow/tsu_engine/pin_positions.tcl w]
puts $handle [join $lines "\n"]
close $handle
puts "[llength $names] pin positions written"
