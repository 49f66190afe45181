source flow/common.tcl
source flow/checks.tcl
source flow/handoff_check.tcl
source flow/spoleto_tsu/settings.tcl

# One corner per session: with several loaded, the fast view takes the slow clock-to-output.
set view_corner [env_or VIEW_CORNER SS]
set engine_dir $build_dir/tsu_engine/handoff
read_libraries $view_corner [list $engine_dir/tsu_engine.lef] [list $engine_dir/tsu_engine_$view_corner.lib]
load_stage spoleto_tsu final

set handoff_dir $build_dir/spoleto_tsu/handoff
file mkdir $handoff_dir

# CONSTRAINTS
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
# scan_en is freed, so that the view carries its own arcs and the shift paths beside the functional ones.
unset_case_analysis [get_ports scan_en]
read_spef $build_dir/spoleto_tsu/final_$view_corner.spef

# VIEWS
set view_start [clock milliseconds]
write_timing_model -library_name spoleto_tsu_$view_corner $handoff_dir/spoleto_tsu_$view_corner.lib
puts [format "timing model %s: %.1f s" $view_corner [expr {([clock milliseconds] - $view_start) / 1000.0}]]
file copy -force $build_dir/spoleto_tsu/final_$view_corner.spef $handoff_dir/spoleto_tsu_$view_corner.spef
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/spoleto_tsu.lef
  file copy -force $build_dir/spoleto_tsu/final.v $handoff_dir/spoleto_tsu.v

  # NOTCH
  # The abstract obstructs the whole bounding box on every layer, notch included. Each such box is
  # cut back to the rectangles of the outline, with the margins the writer gave it, so that the
  # notch stays free for the link receiver.
  set block [ord::get_db_block]
  set outline [[$block getDieAreaPolygon] getPoints]
  set outline_ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  set outline_rects {}
  foreach low [lrange $outline_ys 0 end-1] high [lrange $outline_ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && (($y0 < $middle) != ($y1 < $middle))} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline_rects [list [microns $left] [microns $low] [microns $right] [microns $high]]
    }
  }

  # LANE PIN ACCESS
  # The lane pins stand 0.072 um inside the notch's edges, so the receiver's wires must cross that
  # strip, which the obstruction covers. On each lane pin's layer the obstruction is opened from the
  # notch edge to the pin's far end, a spacing wide on each side.
  set notch_corner {}
  foreach point $outline {
    lassign $point x y
    if {$x > [[$block getDieArea] xMin] && $x < [[$block getDieArea] xMax] && $y > [[$block getDieArea] yMin] && $y < [[$block getDieArea] yMax]} {
      set notch_corner [list [microns $x] [microns $y]]
    }
  }
  if {$notch_corner eq ""} {
    error "spoleto_tsu.lef: the outline has no inner corner"
  }
  lassign $notch_corner notch_x notch_y
  set windows {}
  foreach bterm [$block getBTerms] {
    if {![string match lane* [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [microns [$layer getSpacing]]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
        if {abs($x0 - $notch_x) < 1.0 && $y0 >= $notch_y} {
          lappend windows [list [$layer getName] [expr {$notch_x - 1.0}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
        } elseif {abs($y1 - $notch_y) < 1.0 && $x1 <= $notch_x} {
          lappend windows [list [$layer getName] [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$notch_y + 1.0}]]
        } else {
          error "spoleto_tsu.lef: [$bterm getName] lies on no notch edge"
        }
      }
    }
  }
  if {[llength $windows] != 136} {
    error "spoleto_tsu.lef: [llength $windows] lane pin shapes, expected 136"
  }

  # Returns the parts of a rectangle outside the windows given.
  proc rect_minus {rect windows} {
    if {[llength $windows] == 0} {
      return [list $rect]
    }
    lassign $rect x0 y0 x1 y1
    lassign [lindex $windows 0] a0 b0 a1 b1
    set rest [lrange $windows 1 end]
    if {$a1 <= $x0 || $a0 >= $x1 || $b1 <= $y0 || $b0 >= $y1} {
      return [rect_minus $rect $rest]
    }
    set low [expr {max($y0, $b0)}]
    set high [expr {min($y1, $b1)}]
    set parts {}
    foreach piece [list [list $x0 $y0 $x1 $b0] [list $x0 $b1 $x1 $y1] [list $x0 $low $a0 $high] [list $a1 $low $x1 $high]] {
      lassign $piece p0 q0 p1 q1
      if {$p1 > $p0 + 1e-6 && $q1 > $q0 + 1e-6} {
        lappend parts {*}[rect_minus $piece $rest]
      }
    }
    return $parts
  }

  set die [$block getDieArea]
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set handle [open $handoff_dir/spoleto_tsu.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_obstruction 0
  set cut 0
  set abstract {}
  set opened 0
  set obstruction_layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction} {
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> obstruction_layer
    }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend abstract $line
      continue
    }
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    if {$x0 > $die_x0 || $y0 > $die_y0 || $x1 < $die_x1 || $y1 < $die_y1} {
      error "spoleto_tsu.lef: obstruction $x0 $y0 $x1 $y1 does not cover the die"
    }
    set layer_windows {}
    foreach window $windows {
      if {[lindex $window 0] eq $obstruction_layer} {
        lappend layer_windows [lrange $window 1 end]
      }
    }
    foreach rect $outline_rects {
      lassign $rect left bottom right top
      set margin_rect [list [expr {$left - ($die_x0 - $x0)}] [expr {$bottom - ($die_y0 - $y0)}] \
        [expr {$right + ($x1 - $die_x1)}] [expr {$top + ($y1 - $die_y1)}]]
      set parts [rect_minus $margin_rect $layer_windows]
      if {[llength $parts] > 1} {
        incr opened
      }
      foreach part $parts {
        lappend abstract [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$part]
      }
    }
    incr cut
  }
  if {$cut == 0} {
    error "spoleto_tsu.lef: no obstruction found to cut to the outline"
  }
  set handle [open $handoff_dir/spoleto_tsu.lef w]
  puts -nonewline $handle [join $abstract "\n"]
  close $handle
  puts "spoleto_tsu.lef: $cut layer obstruction(s) cut to [llength $outline_rects] outline rectangle(s), $opened opened at lane pins"
  if {$opened != [llength [lsort -unique [lmap window $windows {lindex $window 0}]]]} {
    error "spoleto_tsu.lef: lane pin layers [lsort -unique [lmap window $windows {lindex $window 0}]], obstructions opened on $opened"
  }
}

# VIEW CHECK
check_view spoleto_tsu_$view_corner spoleto_tsu $handoff_dir/spoleto_tsu_$view_corner.lib {clk fabric_clk}
