source flow/common.tcl
source flow/checks.tcl
source flow/tsu_engine/settings.tcl

read_corner_libraries $timing_corners
load_stage tsu_engine placed
read_checked_sdc $constraints_dir/tsu_engine.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set report_dir $build_dir/tsu_engine/reports
file mkdir $report_dir

# PORT BUFFERS
# Every port that switches meets a buffer at its pin, so the top sees the same load and drive on
# each copy. The clock and scan_en, which is held by case analysis, are left out.
buffer_ports

# LIST RAM CLOCKS
# The tree builder would put the RAMs on a macro tree of their own, clocked well ahead of the
# registers around them, so their clock pins are taken off the net here and hung on the register tree below.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend rams $inst
    $iterm disconnect
  }
}
puts "[llength $rams] RAM clock pins taken off the clock net"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# RAM CLOCK BUFFERS
# Each RAM gets a buffer of its own, a copy of the leaf buffer nearest its clock pin that is not
# behind a clock gate, driven from the same net. A RAM clock pin loads 25 fF, so two RAMs hung
# straight on a leaf net took its slew to 70 ps.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc nearest_free_leaf_buffer {x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  return $best
}

set index 0
foreach inst $rams {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_free_leaf_buffer $x $y]
  if {$leaf eq "NULL"} {
    error "no leaf of the clock tree for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_list_ram_$index]
  set net [odb::dbNet_create $block clknet_list_ram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked by [$buffer getName], beside [$leaf getName]"
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_checked_sdc $constraints_dir/tsu_engine.func.sdc
estimate_parasitics -placement
report_stage $timing_corners $report_dir/cts_tree.rpt

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS
check_constrained
check_supplies {VDD VSS}

# REPORTS
report_stage $timing_corners $report_dir/cts.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt

save_stage tsu_engine cts
