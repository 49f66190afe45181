source flow/common.tcl
source flow/tsu_engine/settings.tcl

read_libraries $corner
load_stage tsu_engine macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ux [microns [$die xMax]]

# GROUPS
# West to east along the north edge: lanes 0 and 1 above the layer 1 and 2 RAMs, the register port,
# the clock at the middle, then control, seeds and lanes 2 and 3 above the layer 3 and 4 RAMs.
proc lane_ports {lane} {
  set names [list hit_valid\[$lane\] hit_last\[$lane\]]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names hit_data\[$bit\]
  }
  return $names
}

proc matching_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set west_groups [list \
  [lane_ports 0] \
  [lane_ports 1] \
  [matching_ports {cfg_*}]]
set east_groups [list \
  [matching_ports {rst_n crossing_* load_ready* scan_*}] \
  [matching_ports {seed_*}] \
  [lane_ports 2] \
  [lane_ports 3]]

# REGIONS
# Each side of the clock slot is shared out in proportion to the pins of its groups.
proc constrain_groups {groups edge begin end} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set position $begin
  foreach group $groups {
    set width [expr {($end - $begin) * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $width}]]
    set position [expr {$position + $width}]
  }
}

set middle [expr {($die_lx + $die_ux) / 2}]
set_io_pin_constraint -pin_names clk -region [format "%s:%.3f-%.3f" $pin_edge [expr {$middle - $clock_slot / 2}] [expr {$middle + $clock_slot / 2}]]
constrain_groups $west_groups $pin_edge [expr {$die_lx + $pin_corner_gap}] [expr {$middle - $clock_slot / 2}]
constrain_groups $east_groups $pin_edge [expr {$middle + $clock_slot / 2}] [expr {$die_ux - $pin_corner_gap}]

set placed [llength [concat clk {*}$west_groups {*}$east_groups]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pin groups hold $placed ports, the netlist has $signal_ports"
}

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $pin_corner_gap \
  -exclude left:* -exclude right:* -exclude bottom:*

save_stage tsu_engine pins
