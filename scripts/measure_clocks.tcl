source flow/common.tcl
source flow/checks.tcl

set level [env_or MEASURE_LEVEL tsu_engine]
set corner [env_or MEASURE_CORNER SS]
set mode [env_or MEASURE_MODE func]
set database [env_or MEASURE_DB $build_dir/$level/final.odb]
set spef [env_or MEASURE_SPEF ""]
set output [env_or MEASURE_OUT $build_dir/measures/clocks_${level}_$corner.txt]
set engine_views [env_or MEASURE_ENGINE_VIEWS $build_dir/tsu_engine/handoff]

if {![file exists $database]} {
  error "missing $database"
}

# LIBRARIES AND DATABASE
if {$level eq "spoleto_tsu"} {
  read_libraries $corner [list $engine_views/tsu_engine.lef] [list $engine_views/tsu_engine_$corner.lib]
} else {
  read_libraries $corner
}
read_db $database

# PARASITICS
# A driver whose net reaches nothing has no parasitics in the SPEF, and is the only one allowed none.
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

# Without a SPEF the wires are estimated from the routes, which the trial on a placed database also allows.
if {$spef ne ""} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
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
      incr unannotated
    }
  }
  puts "note: $partial drivers with some of their pins without parasitics"
  if {$unannotated > 0} {
    error "$unannotated drivers have no parasitics in $spef"
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from the placement"
}

# CONSTRAINTS
# Derates are taken off after the constraints are read, so that the spread is the tree's own and not
# the gap between the early and late derates.
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/$level.$mode.sdc
unset_timing_derate

# CLOCK FIGURES
proc clock_figures {clock options} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 2 {*}$options
  set latency [sta::redirect_string_end]
  sta::redirect_string_begin
  report_clock_skew -setup -clock $clock -digits 2 {*}$options
  set skew [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency -> low high]} {
    error "cannot read the latency of $clock: $latency"
  }
  if {![regexp {(-?[0-9.]+) clock uncertainty.*?\n\s*(-?[0-9.]+) setup skew} $skew -> uncertainty total]} {
    error "cannot read the skew of $clock: $skew"
  }
  return [list $low $high [expr {$total - $uncertainty}]]
}

file mkdir [file dirname $output]
set handle [open $output w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set sinks [llength [all_registers -clock $name -clock_pins]]
  set variants [list $name {}]
  if {$level eq "spoleto_tsu" && $name eq "clk"} {
    lappend variants $name+engines -include_internal_latency
  }
  foreach {label options} $variants {
    lassign [clock_figures $name $options] low high skew
    set line [format "clock %s %s %s %s: insertion %.1f to %.1f ps, spread %.1f ps, skew %.1f ps, %d sinks" \
      $level $mode $corner $label $low $high [expr {$high - $low}] $skew $sinks]
    puts $line
    puts $handle $line
  }
}
close $handle
