source flow/common.tcl
source flow/checks.tcl

# One session per kind and corner. Setup is read at SS and hold at FF.
set session [env_or QA_SESSION routed]
set corner [env_or QA_CORNER SS]
set qa_dir [env_or QA_DIR $build_dir/spoleto_tsu/qa]
set output $qa_dir/${session}_$corner.txt
set top_dir $build_dir/spoleto_tsu
set engine_dir $build_dir/tsu_engine

switch $corner {
  SS { set check setup; set side max }
  FF { set check hold; set side min }
  default { error "corner $corner: expected SS or FF" }
}
if {$session ni {routed model flat}} {
  error "session $session: expected routed, model or flat"
}
file mkdir $qa_dir
file delete -force $output

proc require {paths} {
  set missing [lmap path $paths {expr {[file exists $path] ? [continue] : $path}}]
  if {[llength $missing] > 0} {
    error "missing [join $missing {, }]"
  }
}

# PORT GROUPS
# Each group is a name, its input patterns and its output patterns.
set top_groups {
  lanes {lane*} {}
  crossing {crossing_*} {}
  seeds_in {seed_ready} {}
  seeds_out {} {seed_valid seed_data*}
  ahb_in {h*} {}
  ahb_out {} {h*}
}
set engine_groups {
  hits {hit_valid* hit_last* hit_data*} {}
  crossing {crossing_valid crossing_number* crossing_lost} {}
  seeds {} {seed_valid seed_data*}
  config_in {cfg_valid cfg_write cfg_select cfg_addr* cfg_wdata*} {}
  config_out {} {cfg_rdata*}
}

# The worst path over several searches, each a list of find_timing_paths options.
proc worst_path {searches} {
  global side
  set worst ""
  foreach search $searches {
    foreach end [find_timing_paths {*}$search -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
  }
  return $worst
}

set results {}
proc record {level instance group searches} {
  global check corner results session
  if {[llength $searches] == 0} {
    error "$level $instance $group: no pins"
  }
  set end [worst_path $searches]
  if {$end eq ""} {
    error "$level $instance $group: no $check path"
  }
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    error "$level $instance $group: slack '$slack' is no number"
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  lappend results [join [list slack $session $level $instance $group $check $corner [format %.2f $slack] $start $finish] "\t"]
}

proc port_searches {inputs outputs} {
  set searches {}
  set ports [get_ports -quiet -filter "direction == input" $inputs]
  if {[llength $ports] > 0} {
    lappend searches [list -from $ports]
  }
  set ports [get_ports -quiet -filter "direction == output" $outputs]
  if {[llength $ports] > 0} {
    lappend searches [list -to $ports]
  }
  return $searches
}

# Input pins of an engine model end their paths in its checks; in the flat netlist paths run through them.
proc engine_searches {engine inputs outputs input_option} {
  set searches {}
  set pins [get_pins -quiet -filter "direction == input" [lmap pattern $inputs {string cat $engine/ $pattern}]]
  if {[llength $pins] > 0} {
    lappend searches [list $input_option $pins]
  }
  set pins [get_pins -quiet -filter "direction == output" [lmap pattern $outputs {string cat $engine/ $pattern}]]
  if {[llength $pins] > 0} {
    lappend searches [list -through $pins]
  }
  return $searches
}

proc engine_instances {} {
  set engines [lsort -dictionary [lmap cell [get_cells u_engine_*] {get_full_name $cell}]]
  if {[llength $engines] != 8} {
    error "[llength $engines] engine instances, expected 8"
  }
  return $engines
}

# ROUTED TOP
# The final database with the engines as their hand-off views, the parasitics read before the
# constraints so that the reference register of the port budgets is chosen on extracted wires.
if {$session eq "routed"} {
  set engine_views $engine_dir/handoff
  set spef $top_dir/final_$corner.spef
  require [list $top_dir/final.odb $spef $engine_views/tsu_engine.lef $engine_views/tsu_engine_$corner.lib]
  read_libraries $corner [list $engine_views/tsu_engine.lef] [list $engine_views/tsu_engine_$corner.lib]
  load_stage spoleto_tsu final
  read_spef $spef
  set ::clock_tree_built 1
  read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc

  # The budgets' reference register and its early and late clock arrival
  foreach clock {clk fabric_clk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "no reference register for $clock: $words"
    }
    set pin [lindex $words 3]
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "cannot read the arrival of $clock at [get_full_name $pin]: $text"
    }
    lappend results [join [list reference $session $clock $corner $early $late [get_full_name $pin]] "\t"]
  }

  foreach {group inputs outputs} $top_groups {
    record spoleto_tsu - $group [port_searches $inputs $outputs]
  }
  foreach engine [engine_instances] {
    foreach {group inputs outputs} $engine_groups {
      record tsu_engine $engine $group [engine_searches $engine $inputs $outputs -to]
    }
  }
}

# TOP MODEL
# A wrapper with one instance of the top's timing model, each port wired straight to its own.
if {$session eq "model"} {
  set model_lib $top_dir/handoff/spoleto_tsu_$corner.lib
  set reference [env_or QA_REFERENCE $qa_dir/routed_$corner.txt]
  require [list $model_lib $reference]
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_liberty $model_lib

  set directions {}
  set bus_bits {}
  foreach pin [get_lib_pins spoleto_tsu_$corner/spoleto_tsu/*] {
    set name [get_name $pin]
    set bit ""
    if {![regexp {^(\w+)(?:\[([0-9]+)\])?$} $name -> name bit]} {
      error "model pin $name has no plain name"
    }
    dict set directions $name [get_property $pin direction]
    if {$bit ne ""} {
      dict lappend bus_bits $name $bit
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bus_bits $name]} {
      set bits [lsort -integer [dict get $bus_bits $name]]
      if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
        error "model bus $name has gaps"
      }
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}($name)"
  }
  set port_names [dict keys $directions]
  set wrapper $qa_dir/spoleto_tsu_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module spoleto_tsu_wrapper ([join $port_names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  spoleto_tsu u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  # The wrapper has no LEF, which the router only notes; any warning of the timer's own stops the session.
  utl::teeStringBegin
  read_verilog $wrapper
  link_design spoleto_tsu_wrapper
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $log warning]} {
    error "$wrapper does not link cleanly: $warning"
  }

  set handle [open $reference]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields -> -> clock ref_corner early late
      if {$ref_corner ne $corner} {
        error "$reference: reference of corner $ref_corner"
      }
      set ${clock}_early $early
      set ${clock}_late $late
    }
  }
  close $handle
  foreach name {clk_early clk_late fabric_clk_early fabric_clk_late} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
      error "$reference: no reference arrival $name"
    }
  }
  read_checked_sdc flow/handoff_qa_wrapper.sdc

  foreach {group inputs outputs} $top_groups {
    record spoleto_tsu - $group [port_searches $inputs $outputs]
  }
}

# FLAT
# The top and the engines as their final netlists, each engine with its own parasitics.
if {$session eq "flat"} {
  set top_netlist $top_dir/final.v
  set engine_netlist $engine_dir/final.v
  set top_spef $top_dir/final_$corner.spef
  set engine_spef $engine_dir/final_$corner.spef
  require [list $top_netlist $engine_netlist $top_spef $engine_spef]
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_verilog $engine_netlist
  read_verilog $top_netlist
  link_design -hier spoleto_tsu
  set engines [engine_instances]
  read_spef $top_spef
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
  # The list RAMs take the doubled derate of their typical-only view, as in the engine's constraints.
  set ::clock_tree_built 1
  read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

  foreach engine $engines {
    foreach {group inputs outputs} $engine_groups {
      record tsu_engine $engine $group [engine_searches $engine $inputs $outputs -through]
    }
  }
}

set handle [open $output w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
