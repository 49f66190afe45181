source flow/common.tcl
source flow/checks.tcl

# One mode and one corner per session, as the sign-off times them.
set mode [env_or FLAT_MODE func]
set corner [env_or FLAT_CORNER SS]
set top_netlist [env_or FLAT_TOP_NETLIST $build_dir/spoleto_tsu/final.v]
set engine_netlist [env_or FLAT_ENGINE_NETLIST $build_dir/tsu_engine/final.v]
set top_spef [env_or FLAT_TOP_SPEF $build_dir/spoleto_tsu/final_$corner.spef]
set engine_spef [env_or FLAT_ENGINE_SPEF $build_dir/tsu_engine/final_$corner.spef]
set report_dir [env_or FLAT_REPORT_DIR $build_dir/flat_timing]
set path_count 10

set missing [lmap path [list $top_netlist $engine_netlist $top_spef $engine_spef] {
  expr {[file exists $path] ? [continue] : $path}
}]
if {[llength $missing] > 0} {
  error "missing [join $missing {, }]"
}
file mkdir $report_dir
set report $report_dir/${mode}_$corner.rpt

# LIBRARIES AND NETLISTS
# The engines are linked as their netlists, so that paths run through them and not through a timing model.
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -hier spoleto_tsu

set engines [lsort [lmap cell [get_cells u_engine_*] {get_full_name $cell}]]
if {[llength $engines] != 8} {
  error "[llength $engines] engine instances in $top_netlist, expected 8"
}

# PARASITICS
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}

# A driver without parasitics would be timed as if it had no wire. Only a driver whose net reaches
# nothing may lack them, because the extraction writes no such net. Estimated parasitics also leave
# out clock and constant nets, so a trial on a placed database has to raise FLAT_UNANNOTATED_LIMIT.
proc drives_nothing {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 1
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$ends <= 1}]
}

set unannotated_limit [env_or FLAT_UNANNOTATED_LIMIT 0]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial 0
set section none
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    set section partial
  } elseif {[string match "Found *" $name]} {
    set section none
  } elseif {$name eq ""} {
    continue
  } elseif {$section eq "partial"} {
    incr partial
  } elseif {![drives_nothing $name]} {
    lappend unannotated $name
  }
}
puts "parasitics: $partial drivers with some of their pins without parasitics"
puts "parasitics: [llength $unannotated] drivers without parasitics, at most $unannotated_limit allowed"
if {[llength $unannotated] > $unannotated_limit} {
  error "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# The list RAMs sit inside the engines, where the top's constraints never see them, so their
# doubled derate for a typical-only view is set here as the engine's constraints set it.
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.$mode.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# PATH NAMES
# A path is named by its ends and by the engine boundaries that its own pins cross. The
# boundary pin is the engine's port on the net that joins the two levels.
proc owner_of {name} {
  if {[regexp {^(u_engine_[0-9]+)/} $name -> engine]} {
    return $engine
  }
  return top
}

proc boundary_pin {engine pins} {
  foreach pin $pins {
    foreach object [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set name [get_full_name $object]
      if {[get_property $object is_hierarchical] && [string match $engine/* $name]} {
        return $name
      }
    }
  }
  error "no port of $engine on the nets of [lmap pin $pins {get_full_name $pin}]"
}

proc describe_path {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set crossings {}
  set last_pin {}
  set last_owner {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set owner [owner_of [get_full_name $pin]]
    if {$last_pin ne "" && $owner ne $last_owner} {
      if {$last_owner ne "top"} {
        lappend crossings "out of $last_owner at [boundary_pin $last_owner [list $last_pin $pin]]"
      }
      if {$owner ne "top"} {
        lappend crossings "into $owner at [boundary_pin $owner [list $last_pin $pin]]"
      }
    }
    set last_pin $pin
    set last_owner $owner
  }
  if {$last_pin eq ""} {
    error "no pins on the path from $start to $finish"
  }
  if {[llength $crossings] > 0} {
    set where [join $crossings ", "]
  } elseif {$last_owner eq "top"} {
    set where "within the top, through no engine"
  } else {
    set where "inside $last_owner, across no boundary"
  }
  return "$start to $finish, $where"
}

# SLACK
proc figure {command pattern} {
  sta::redirect_string_begin
  eval $command
  set text [sta::redirect_string_end]
  if {![regexp "$pattern (-?\[0-9.\]+)" $text -> value]} {
    error "cannot read '$command': $text"
  }
  return $value
}

# The worst path is found apart from the figure and must give the same slack, so that the
# path named is the one that sets it.
set misses 0
foreach {check side} {setup max hold min} {
  set worst [figure "report_worst_slack -$side -digits 2" "worst slack $side"]
  set total [figure "report_tns -$side -digits 2" "tns $side"]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $check path found"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {abs($slack - $worst) > 0.01} {
    error [format "the worst %s path found has %.2f ps, but the worst slack is %.2f ps" $check $slack $worst]
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$worst < 0} {
    incr misses
  }
  puts "$verdict flat $mode $corner $check: worst slack $worst ps, TNS $total ps, [describe_path $end]"
}

# CLOCK INSERTION
# Over the registers of both levels, with the derates of the constraints.
sta::redirect_string_begin
report_clock_latency -clock clk -digits 1
set latency [sta::redirect_string_end]
if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency -> low high]} {
  error "cannot read the latency of clk: $latency"
}
puts "clock flat $mode $corner clk: insertion $low to $high ps over both levels, derates included"

# ACROSS THE ENGINE BOUNDARY
set inputs [get_pins -filter "direction == input" [lmap engine $engines {string cat $engine /*}]]
set outputs [get_pins -filter "direction == output" [lmap engine $engines {string cat $engine /*}]]
set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/clk$}]

set handle [open $report w]
puts $handle "flat timing, mode $mode, corner $corner\n$top_netlist\n$engine_netlist\n$top_spef\n$engine_spef\n"
close $handle
foreach {direction pins} [list "into the engines" $inputs "out of the engines" [lmap pin $outputs {get_full_name $pin}]] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no $check path found $direction"
    }
    set end [lindex $ends 0]
    puts [format "crossing flat %s %s %s %s: worst slack %.2f ps, %s" $mode $corner $check $direction \
      [get_property $end slack] [describe_path $end]]
    report_checks -through [get_pins $pins] -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report

# SCAN ENABLE SETTLING
# Case analysis holds scan_en in both modes, so it is released only here, after every check above,
# to time it into the scan flops and clock gates of both levels. Its ends are the timing checks it
# reaches, so the engines' own scan enable trees are counted up to their SE and test enable pins.
unset_case_analysis [get_ports scan_en]
set scan_ends [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
set end_counts [dict create top 0 engines 0]
set latest [dict create top {0 {}} engines {0 {}}]
foreach pin $scan_ends {
  set name [get_full_name $pin]
  set level [expr {[owner_of $name] eq "top" ? "top" : "engines"}]
  dict incr end_counts $level
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {![string is double -strict $arrival]} {
    error "scan_en has no arrival at $name"
  }
  if {$arrival > [lindex [dict get $latest $level] 0]} {
    dict set latest $level [list $arrival $name]
  }
}
dict for {level count} $end_counts {
  if {$count == 0} {
    error "scan_en reaches no timing check in the $level"
  }
}
lassign [dict get $latest top] top_arrival top_pin
lassign [dict get $latest engines] engine_arrival engine_pin
puts [format "settling flat %s %s scan_en: latest %.1f ps after the pin at %s (%d ends in the engines), %.1f ps at %s (%d ends in the top)" \
  $mode $corner $engine_arrival $engine_pin [dict get $end_counts engines] $top_arrival $top_pin [dict get $end_counts top]]

if {$misses > 0} {
  error "flat timing misses $misses of 2 checks in $mode at $corner"
}
