# SCAN ENABLE TREE
# scan_en reaches every SE pin of the top and the scan_en pin of each engine through buffers
# alone. Taps run in a chain along the centre lines of the spine, the two vertical channels and
# the two strips, at most scan_enable_tap_pitch apart. Each tap drives the next, the leaves of the
# flops nearest to it in its own region, and the engine pins on that stretch. Every wire of the
# tree then stays inside a channel or a strip, and none has to cross an engine.

# Splits the loads of a tap into groups of at most max_loads, halving along the longer side.
proc scan_enable_groups {points max_loads} {
  if {[llength $points] <= $max_loads} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [scan_enable_groups [lrange $sorted $half end] $max_loads]]
}

# Places a buffer centred on (x, y) in microns, fed from input, and returns its output net.
proc scan_enable_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

proc build_scan_enable_tree {report_path} {
  global engine_master scan_enable_tap_pitch scan_enable_leaf_fanout
  global scan_enable_root_cell scan_enable_tap_cell scan_enable_leaf_cell
  set block [ord::get_db_block]
  set grid [engine_grid]
  dict with grid {}
  set core_top [expr {$upper_y + $engine_height}]
  set spine_y [expr {($lower_y + $engine_height + $middle_y) / 2}]
  set south_y [expr {$lower_y / 2}]
  set north_y [expr {($core_top + $cell_top) / 2}]
  set left_x [expr {$column_x + ($engine_width + $column_pitch) / 2}]
  set trunk_x [expr {$column_x + ($column_pitch + $engine_width + 2 * $column_pitch) / 2}]
  set middle_x [expr {($left_x + $trunk_x) / 2}]

  # LOADS
  # A pin counts by the centre of its shapes. Engine pins lie on an engine edge, so a margin of
  # one micron takes them into the strip or the spine that they face.
  set port_net [[$block findBTerm scan_en] getNet]
  set margin 1.0
  set loads [dict create]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      error "scan_en already drives [$inst getName] ($master)"
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y <= $lower_y + $margin} {
      set region south
    } elseif {$y >= $core_top - $margin} {
      set region north
    } elseif {$y >= $lower_y + $engine_height - $margin && $y <= $middle_y + $margin} {
      set region spine
    } elseif {$x >= $column_x + $engine_width && $x <= $column_x + $column_pitch} {
      set region left
    } elseif {$x >= $column_x + $column_pitch + $engine_width && $x <= $column_x + 2 * $column_pitch} {
      set region trunk
    } else {
      error "scan_en load [$inst getName]/[[$iterm getMTerm] getName] at ($x, $y) lies in no channel or strip"
    }
    dict lappend loads $region [list $iterm $x $y [expr {$master eq $engine_master}]]
  }

  # TAP LINES
  # name, parent line, start, end, region, and the half-open stretch of the line's axis that it serves
  set open 1e9
  set lines [list \
    [list spine root $column_x $spine_y $die_width $spine_y spine -$open $open] \
    [list left_low spine $left_x $spine_y $left_x $lower_y left -$open $spine_y] \
    [list left_high spine $left_x $spine_y $left_x $core_top left $spine_y $open] \
    [list trunk_low spine $trunk_x $spine_y $trunk_x $lower_y trunk -$open $spine_y] \
    [list trunk_high spine $trunk_x $spine_y $trunk_x $core_top trunk $spine_y $open] \
    [list south_west left_low $left_x $south_y $column_x $south_y south -$open $left_x] \
    [list south_left left_low $left_x $south_y $middle_x $south_y south $left_x $middle_x] \
    [list south_right trunk_low $trunk_x $south_y $middle_x $south_y south $middle_x $trunk_x] \
    [list south_east trunk_low $trunk_x $south_y $die_width $south_y south $trunk_x $open] \
    [list north_west trunk_high $trunk_x $north_y $notch_x $north_y north -$open $trunk_x] \
    [list north_east trunk_high $trunk_x $north_y $die_width $north_y north $trunk_x $open]]

  # ROOT
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set root_x [expr {$column_x + 1.0}]
  set root_net [scan_enable_buffer scan_enable_root $scan_enable_root_cell $root_x $port_y $port_net]
  set taps [dict create root [list [list $root_x $port_y $root_net]]]

  # TAPS AND LEAVES
  set tap_count 0
  set leaf_count 0
  set lines_report {}
  foreach line $lines {
    lassign $line name parent x1 y1 x2 y2 region low high
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {max(1, int(ceil($length / $scan_enable_tap_pitch)))}]
    set step [expr {$length / $count}]
    set dx [expr {($x2 - $x1) / $length}]
    set dy [expr {($y2 - $y1) / $length}]

    # The parent tap nearest to where the line starts drives it.
    set feed {}
    set best {}
    foreach tap [dict get $taps $parent] {
      lassign $tap tap_x tap_y net
      set gap [expr {abs($tap_x - $x1) + abs($tap_y - $y1)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set feed $net
      }
    }

    set line_taps {}
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$x1 + $dx * $step * ($i + 0.5)}]
      set y [expr {$y1 + $dy * $step * ($i + 0.5)}]
      set feed [scan_enable_buffer scan_enable_${name}_$i $scan_enable_tap_cell $x $y $feed]
      lappend line_taps [list $x $y $feed]
      incr tap_count
    }
    dict set taps $name $line_taps

    # Loads of the region on this line's stretch go to the tap nearest along the line.
    set horizontal [expr {$y1 == $y2}]
    set groups [lrepeat $count {}]
    set served 0
    set engine_pins 0
    if {[dict exists $loads $region]} {
      foreach load [dict get $loads $region] {
        lassign $load iterm x y engine
        set along [expr {$horizontal ? $x : $y}]
        if {$along < $low || $along >= $high} {
          continue
        }
        set index [expr {min($count - 1, int(abs($along - ($horizontal ? $x1 : $y1)) / $step))}]
        if {$engine} {
          $iterm connect [lindex $line_taps $index 2]
          incr engine_pins
        } else {
          lset groups $index [concat [lindex $groups $index] [list [list $iterm $x $y]]]
        }
        incr served
      }
    }

    set widest 0
    for {set i 0} {$i < $count} {incr i} {
      foreach group [scan_enable_groups [lindex $groups $i] $scan_enable_leaf_fanout] {
        if {[llength $group] == 0} {
          continue
        }
        set xs [lmap point $group {lindex $point 1}]
        set ys [lmap point $group {lindex $point 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set widest [expr {max($widest, $span)}]
        set leaf_net [scan_enable_buffer scan_enable_leaf_$leaf_count $scan_enable_leaf_cell $x $y \
          [lindex $line_taps $i 2]]
        foreach point $group {
          [lindex $point 0] connect $leaf_net
        }
        incr leaf_count
      }
    }
    lappend lines_report [format "%-12s %2d taps %5.1f um apart %6d loads %2d engine pins, widest leaf %5.1f um" \
      $name $count $step $served $engine_pins $widest]
  }

  # CHECKS
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "scan_enable_root"} {
      error "scan_en load [[$iterm getInst] getName] was given no tap"
    }
  }
  set total 0
  dict for {region members} $loads {
    incr total [llength $members]
  }

  # The tree is kept from later repair, which would buffer it again by its own rules.
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  global_connect

  lappend lines_report "scan enable tree: $total loads, 1 root, $tap_count taps, $leaf_count leaves"
  set handle [open $report_path w]
  puts $handle [join $lines_report "\n"]
  close $handle
  puts [join $lines_report "\n"]
}

# SLEW OF THE TREE
# Case analysis holds scan_en in every mode, so the timer checks no limit on the tree. The hold
# is lifted here to read its slews, and the session must read its constraints again to go on.
proc report_scan_enable_tree {path} {
  unset_case_analysis [get_ports scan_en]
  set worst 0
  set worst_pin {}
  set latest 0
  set latest_pin {}
  set largest 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_enable_* [$inst getName]]} {
      continue
    }
    incr count
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [$iterm getName]
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  if {$count == 0} {
    error "no scan enable tree in the design"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [string trim [sta::redirect_string_end]]
  set lines [list [format "scan enable tree: %d buffers, largest fanout %d, worst slew %.1f ps at %s" \
    $count $largest $worst $worst_pin] [format "latest arrival %.1f ps after the pin at %s" $latest $latest_pin]]
  if {$violators eq ""} {
    lappend lines "no slew, load or fanout violation with scan_en free"
  } else {
    lappend lines "violations with scan_en free:" $violators
  }
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join [lrange $lines 0 1] "\n"]
}
