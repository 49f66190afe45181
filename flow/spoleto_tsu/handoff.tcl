source flow/common.tcl
source flow/checks.tcl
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

  set die [$block getDieArea]
  set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set handle [open $handoff_dir/spoleto_tsu.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_obstruction 0
  set cut 0
  set abstract {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend abstract $line
      continue
    }
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    if {$x0 > $die_x0 || $y0 > $die_y0 || $x1 < $die_x1 || $y1 < $die_y1} {
      error "spoleto_tsu.lef: obstruction $x0 $y0 $x1 $y1 does not cover the die"
    }
    foreach rect $outline_rects {
      lassign $rect left bottom right top
      lappend abstract [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
        [expr {$left - ($die_x0 - $x0)}] [expr {$bottom - ($die_y0 - $y0)}] \
        [expr {$right + ($x1 - $die_x1)}] [expr {$top + ($y1 - $die_y1)}]]
    }
    incr cut
  }
  if {$cut == 0} {
    error "spoleto_tsu.lef: no obstruction found to cut to the outline"
  }
  set handle [open $handoff_dir/spoleto_tsu.lef w]
  puts -nonewline $handle [join $abstract "\n"]
  close $handle
  puts "spoleto_tsu.lef: $cut layer obstruction(s) cut to [llength $outline_rects] outline rectangle(s)"
}

# VIEW CHECK
# The view is read back, and every port must have an arc from a clock, and both clocks must launch and
# capture. Inputs that nothing reads are the exception, found from the netlist.
read_liberty $handoff_dir/spoleto_tsu_$view_corner.lib
set model [get_lib_cells spoleto_tsu_$view_corner/spoleto_tsu]
set arc_ports {}
set launch_clocks {}
set capture_clocks {}
foreach arc_set [$model timing_arc_sets] {
  set from [[$arc_set from] name]
  set to [[$arc_set to] name]
  set role [$arc_set role]
  if {$from ne $to} {
    lappend arc_ports $to
  }
  if {$role eq "setup"} {
    lappend capture_clocks $from
  } elseif {$role eq "Reg Clk to Q"} {
    lappend launch_clocks $from
  }
}

set clocks {clk fabric_clk}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clocks} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    continue
  }
  if {$name ni $arc_ports} {
    lappend missing $name
  }
}
foreach clock $clocks {
  if {$clock ni $launch_clocks || $clock ni $capture_clocks} {
    lappend missing "$clock (launch or capture)"
  }
}
if {[llength $missing] > 0} {
  error "spoleto_tsu_$view_corner.lib has no arc for [llength $missing] port(s): [join [lrange $missing 0 9] {, }]"
}
puts "spoleto_tsu_$view_corner.lib: [llength [$model timing_arc_sets]] arc sets, every read port and both clocks covered"
