source flow/common.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
load_stage tsu_engine macros

set block [ord::get_db_block]

# FROZEN PINS
# The top is floorplanned against these positions, so they are read back rather than placed again.
# place_pins chose them with the RAMs abutted, in groups along the north edge: lanes 0 and 1 and the
# register port west of the clock at the middle, then control, seeds and lanes 2 and 3 east of it.
# Any new placement of the RAMs would move them. pin_freeze.tcl writes the file from a pins database.
# Each pin keeps its x and sits on the north edge of the present outline, which follows the cell area.
# The whole row moves by whole M5 tracks so that the clock stays at the middle of the edge.
set north_pin_y [expr {[microns [[$block getDieArea] yMax]] - 0.084 / 2}]
set handle [open flow/tsu_engine/pin_positions.tcl]
set positions [read $handle]
close $handle
if {![regexp {pin_name \{clk\} -layer M5 -location \[list \[expr \{([0-9.]+)} $positions -> frozen_clock_x]} {
  error "no frozen position for clk"
}
set die [$block getDieArea]
set edge_middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set m5_pitch 0.048
set pin_shift [expr {round(($edge_middle - $frozen_clock_x) / $m5_pitch) * $m5_pitch}]
puts [format "frozen pins moved %.3f um east" $pin_shift]
source flow/tsu_engine/pin_positions.tcl

set signal_ports 0
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] of $signal_ports ports have no frozen position, first [lindex $unplaced 0]"
}

save_stage tsu_engine pins
