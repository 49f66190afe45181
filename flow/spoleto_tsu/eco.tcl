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

# The router's extraction reads less slew than the sign-off's on the same wires: 17% less on one lane
# pipeline net in run r11 (313 ps against 366 ps), and a quarter less on a 165 um M7 crossing of a
# lane pipeline net over the engines in run r14 (at most 256 ps against 340 ps). This stage therefore
# holds slew to a tighter limit.
set_max_transition $eco_max_slew [current_design]
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use

set report_dir $build_dir/spoleto_tsu/reports
file mkdir $report_dir
set block [ord::get_db_block]

# EXTRACTED SLEW
# Detailed routing detours some nets of the crowded left channel well beyond their global routes,
# so slew and load are read again on the extracted wires, and only those nets are repaired.
# The stage holds slew to a tighter limit than the cells', and without the router's own repair it
# runs repair_design on the global-route estimate, which follows the guides of detoured nets where the
# placement estimate does not (run r10: 386 and 200 ps against 388 ps extracted), for up to eco_rounds.
proc extract_and_count {report} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/spoleto_tsu/eco_routed.spef
  read_spef $build_dir/spoleto_tsu/eco_routed.spef
  report_check_types -max_slew -max_capacitance -violators > $report
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set violations [extract_and_count $report_dir/eco_before.rpt]
puts "eco: $violations slew and load violations on the extracted routes"

# The router's own repair on extracted wires, where the make include gives it, takes the place of
# the rounds below, since repair_design sizes buffers on estimates that can miss a detour.
if {[info exists ::env(ROUTER_ECO_HOOK)]} {
  source $::env(ROUTER_ECO_HOOK)
  set violations [extract_and_count $report_dir/eco_after.rpt]
  puts "eco: $violations slew and load violations left"
} else {
  set round 0
  while {$violations > 0 && $round < $eco_rounds} {
    incr round
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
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
    puts "eco round $round: [dict size $touched] nets rerouted"
    global_route -end_incremental -allow_congestion

    filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
    global_connect
    check_placement
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

    set violations [extract_and_count $report_dir/eco_round$round.rpt]
    puts "eco round $round: $violations slew and load violations left"
  }
  file copy -force $report_dir/eco_[expr {$round > 0 ? "round$round" : "before"}].rpt $report_dir/eco_after.rpt
}

# CHECKS
check_macros
check_supplies {VDD VSS}

save_stage spoleto_tsu eco
