source flow/common.tcl
source flow/checks.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/constrained.tcl

set handoff_dir $build_dir/tsu_engine/handoff
read_corner_libraries $timing_corners [list $handoff_dir/tsu_engine.lef] \
  [dict create SS $handoff_dir/tsu_engine_SS.lib FF $handoff_dir/tsu_engine_FF.lib]
load_stage spoleto_tsu routed
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/spoleto_tsu.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir
set block [ord::get_db_block]

# EXTRACTED SLEW
# Detailed routing detours some nets of the crowded left channel well beyond their global routes,
# so slew and load are read again on the extracted wires, and only those nets are repaired.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/spoleto_tsu/eco_routed.spef
read_spef $build_dir/spoleto_tsu/eco_routed.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before.rpt
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $violations slew and load violations on the extracted routes"

if {$violations > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement

  # Wires of every net on a new, moved or resized cell are redone.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental -allow_congestion

  filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/spoleto_tsu/eco_routed.spef
  read_spef $build_dir/spoleto_tsu/eco_routed.spef
  report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_after.rpt
  puts "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and load violations left"
}

# CHECKS
check_macros
check_supplies {VDD VSS}

save_stage spoleto_tsu eco
