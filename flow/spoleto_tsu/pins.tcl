source flow/common.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/geometry.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu engines

set block [ord::get_db_block]
set grid [engine_grid]
dict with grid {}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# Puts the ports in name order on every step-th track of the layer between two points of an edge.
# Side tells where the die lies from the edge: the pin reaches that far into it, starting inset from the edge.
# Tracks within the avoided intervals of the edge are skipped.
proc place_pin_row {names layer_name low high edge side {step 2} {inset 0} {avoid {}}} {
  global pin_depth
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [microns [$layer getWidth]]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set slots {}
  set last {}
  foreach track $tracks {
    set position [microns $track]
    if {$position - $width < $low || $position + $width > $high} {
      continue
    }
    set blocked 0
    foreach interval $avoid {
      lassign $interval avoid_low avoid_high
      if {$position + $width > $avoid_low && $position - $width < $avoid_high} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    if {$last eq "" || $position - $last >= $step * [microns [$layer getPitch]] - 1e-6} {
      lappend slots $position
      set last $position
    }
  }
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins do not fit on $layer_name between $low and $high ([llength $slots] slots)"
  }
  set first [expr {([llength $slots] - [llength $names]) / 2}]
  foreach name $names position [lrange $slots $first [expr {$first + [llength $names] - 1}]] {
    switch $side {
      up { set location [list $position [expr {$edge + $inset + $pin_depth / 2}]]; set size [list $width $pin_depth] }
      down { set location [list $position [expr {$edge - $inset - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      right { set location [list [expr {$edge + $inset + $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# HIT LANES
# Lanes 0 and 1 meet the notch's lower edge beside its corner, and lanes 2 and 3 its inner edge
# beside the top strip. The lower edge lies on the left column's middle engine, so lanes 0 and 1
# take M7, which crosses that engine down to the spine, on tracks clear of the engine's M7 strap
# pairs. The router takes the notch for an obstruction, which a pin that touches its edge shorts
# and whose line end keep-out reaches into it, so these pins stop short of the notch by the inset.
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set strap_offset [expr {fmod($engine_width / 2 - ($m7_strap_width + $m7_strap_spacing) / 2, $engine_m7_pitch)}]
set straps {}
for {set centre [expr {$column_x + $strap_offset}]} {$centre < $notch_x} {set centre [expr {$centre + $engine_m7_pitch}]} {
  set left [expr {$centre - $m7_strap_width / 2}]
  lappend straps [list [expr {$left - $lane_pin_strap_margin}] [expr {$left + $pair_width + $lane_pin_strap_margin}]]
}
set lanes_low [ports_matching {lane0_* lane1_*}]
place_pin_row $lanes_low M7 [expr {$notch_x - $low_lane_pins}] $notch_x $notch_y down 2 $notch_pin_inset $straps
set lanes_high [ports_matching {lane2_* lane3_*}]
place_pin_row $lanes_high M4 [expr {$upper_y + $engine_height}] $cell_top $notch_x right 2 $notch_pin_inset

# SEEDS
set seeds [ports_matching {seed_*}]
place_pin_row $seeds M5 [expr {$column_x + $column_pitch + $engine_width}] [expr {$column_x + 2 * $column_pitch}] 0 up

# LEFT EDGE
# AHB, the crossing number, clocks and resets take M4 at the height of the spine, scan takes M6
# there. Their wires cross the west strip to the spine.
set left [ports_matching {clk fabric_clk rst_n fabric_rst_n crossing_* h*}]
set spine_low [expr {$lower_y + $engine_height}]
place_pin_row $left M4 $spine_low $middle_y 0 right
set scan [ports_matching {scan_*}]
place_pin_row $scan M6 $spine_low $middle_y 0 right

set placed [llength [concat $lanes_low $lanes_high $seeds $left $scan]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pin groups hold $placed ports, the netlist has $signal_ports"
}

save_stage spoleto_tsu pins
