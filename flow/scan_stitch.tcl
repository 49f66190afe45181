# NETLIST WALK
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  error "cannot trace the clock of [$inst getName] to a port"
}

# Port names seen from a block pin through buffers placed on the way.
proc port_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven from a port"
}

proc port_ahead {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not reach a port"
}

# Removes the buffers and tie cells that fed a net which has lost its last load.
proc remove_dead_cone {net} {
  if {[net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
      error "[$inst getName] ($master) would be left without a load"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_cone $input
  }
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# SYNCHRONIZERS
# Instance paths of tsu_sync and tsu_reset_sync under the top module, read from the RTL.
proc synchronizer_paths {top} {
  set bodies [dict create]
  foreach path [lsort [glob -nocomplain rtl/*/*.sv]] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach part [split [string map {endmodule \x01} $text] \x01] {
      if {[regexp {\mmodule\s+(\w+)} $part -> name]} {
        dict set bodies $name $part
      }
    }
  }
  if {![dict exists $bodies $top]} {
    error "no module $top in rtl/"
  }
  set paths {}
  set queue [list [list $top ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry module prefix
    set body [dict get $bodies $module]
    foreach child [dict keys $bodies] {
      set pattern "\\m$child\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?(\\w+)\\s*\\("
      foreach {- name} [regexp -all -inline $pattern $body] {
        set path $prefix$name
        if {$child in {tsu_sync tsu_reset_sync}} {
          lappend paths $path
        } else {
          lappend queue [list $child $path.]
        }
      }
    }
  }
  return $paths
}

proc synchronizer_flops {flops top} {
  set found {}
  foreach path [synchronizer_paths $top] {
    set members {}
    foreach inst $flops {
      if {[string first $path. [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      error "synchronizer $path has no flop in the netlist"
    }
    lappend found {*}$members
  }
  return $found
}

# ORDER
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rows of flops, alternating in x, from the top row down or from the bottom row up.
proc serpentine {flops downward} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst $flops {
    lassign [centre [$inst getBBox]] x y
    dict lappend rows [expr {$y / $row_height}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc split_by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre [$inst getBBox]] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend east [lindex $entry 1]
  }
  return [list $west $east]
}

# Of the serpentines and U-shaped walks over the flops, keeps the one whose ends lie
# nearest to the points where the chain enters and leaves.
proc chain_order {flops entry exit} {
  lassign [split_by_x $flops] west east
  set candidates [list \
    [serpentine $flops 1] \
    [serpentine $flops 0] \
    [concat [serpentine $west 1] [serpentine $east 0]] \
    [concat [serpentine $west 0] [serpentine $east 1]]]
  set best {}
  set best_cost {}
  foreach order $candidates {
    foreach walk [list $order [lreverse $order]] {
      set cost [expr {[distance $entry [centre [[lindex $walk 0] getBBox]]] \
        + [distance [centre [[lindex $walk end] getBBox]] $exit]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $walk
        set best_cost $cost
      }
    }
  }
  return $best
}

# A chain must never end on a synchronizer, so their flops are moved to its head.
proc synchronizers_first {order synchronizers} {
  set head {}
  set rest {}
  foreach inst $order {
    if {$inst in $synchronizers} {
      lappend head $inst
    } else {
      lappend rest $inst
    }
  }
  return [concat $head $rest]
}

# LINKS
# Joins scan_in to the first SI and each QN to the next SI, and returns the last QN net.
proc link_chain {order in_net} {
  set net $in_net
  foreach inst $order {
    connect_pin [$inst findITerm SI] $net
    set net [output_net $inst]
  }
  return $net
}

# The port leaves what drove it in the synthesized netlist (a tie cell, or an engine's scan
# output through buffers). Whatever is left without a load is removed.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_cone $old
  }
  $bterm connect $net
}

proc remove_scan_ties {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match scan_tie_low_* [$net getName]]} {
      set net_name [$net getName]
      if {[net_loads $net] > 0} {
        error "$net_name still ties [net_loads $net] scan input(s)"
      }
      remove_dead_cone $net
    }
  }
}

proc write_chain_list {level lines} {
  global build_dir
  file mkdir $build_dir/$level/scan
  set handle [open $build_dir/$level/scan/chains.txt w]
  puts $handle "# Written by flow/scan_stitch.tcl at placement: chain, flops of this level, clock, what feeds the first of them."
  puts $handle [join $lines "\n"]
  close $handle
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      error "flop [$inst getName] ($master) is not a scan flop"
    }
  }
  return $flops
}

proc port_point {name} {
  return [centre [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]]
}

# ENGINE
# Two chains on clk, the west half of the flops and the east half, each walked so that both
# ends lie near the pins.
proc stitch_engine_chains {} {
  set flops [scan_flops]
  foreach inst $flops {
    if {[clock_port $inst] ne "clk"} {
      error "[$inst getName] is clocked from [clock_port $inst], not clk"
    }
  }
  set synchronizers [synchronizer_flops $flops tsu_engine]
  set block [ord::get_db_block]
  set lines {}
  set chain 0
  foreach half [split_by_x $flops] {
    set in_port scan_in\[$chain\]
    set out_port scan_out\[$chain\]
    set order [chain_order $half [port_point $in_port] [port_point $out_port]]
    set order [synchronizers_first $order $synchronizers]
    set last [link_chain $order [[$block findBTerm $in_port] getNet]]
    drive_port $out_port $last
    lappend lines "$chain [llength $order] clk $in_port"
    incr chain
  }
  remove_scan_ties
  write_chain_list tsu_engine $lines
  puts "scan stitch: [llength $flops] flops on 2 chains ([join [lmap line $lines {lindex $line 1}] {, }])"
}

# TOP
# Chain 2e + c enters engine e's chain c straight from its port, as the RTL has it, and then
# runs from the engine's scan output through a share of the top's own clk flops taken near the
# engine to the chain's output port. Chain 16 holds every fabric_clk flop.
proc stitch_top_chains {engine_master} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set core_flops {}
  set fabric_flops {}
  foreach inst $flops {
    switch [clock_port $inst] {
      clk { lappend core_flops $inst }
      fabric_clk { lappend fabric_flops $inst }
      default { error "[$inst getName] is clocked from [clock_port $inst]" }
    }
  }
  set synchronizers [synchronizer_flops $flops spoleto_tsu]

  # Engine pins and the chain number the netlist gives each
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} {
      continue
    }
    for {set c 0} {$c < 2} {incr c} {
      set in_port [port_behind [$inst findITerm scan_in\[$c\]]]
      set out_pin [$inst findITerm scan_out\[$c\]]
      set out_port [port_ahead $out_pin]
      if {![regexp {^scan_in\[(\d+)\]$} $in_port -> chain] || $out_port ne "scan_out\[$chain\]"} {
        error "[$inst getName] chain $c joins $in_port to $out_port"
      }
      dict set engines $chain [list $inst $c $out_pin]
    }
  }
  if {[lsort -integer [dict keys $engines]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "engine chains found for [lsort -integer [dict keys $engines]], expected 0 to 15"
  }

  # Shares near each engine
  # Flop and engine pairs are taken nearest first, while the engine still has room for its two
  # even shares.
  set count [llength $core_flops]
  set room [dict create]
  set pairs {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [dict get $engines $chain] inst c pin
    set share [expr {$count / 16 + ($chain < $count % 16)}]
    dict incr room [$inst getName] $share
    if {$c == 0} {
      set point [centre [$pin getBBox]]
      foreach flop $core_flops {
        lappend pairs [list [distance $point [centre [$flop getBBox]]] $flop [$inst getName]]
      }
    }
  }
  set groups [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair - flop engine
    if {[dict exists $taken $flop] || [dict get $room $engine] == 0} {
      continue
    }
    dict set taken $flop 1
    dict incr room $engine -1
    dict lappend groups $engine $flop
  }

  # Each engine's group is cut at x into its two shares, and each share is walked from the
  # engine's scan output towards its output port.
  set lines {}
  for {set chain 0} {$chain < 16} {incr chain 2} {
    set inst [lindex [dict get $engines $chain] 0]
    if {[lindex [dict get $engines [expr {$chain + 1}]] 0] ne $inst} {
      error "chains $chain and [expr {$chain + 1}] do not pass the same engine"
    }
    set keyed {}
    foreach flop [dict get $groups [$inst getName]] {
      lappend keyed [list [lindex [centre [$flop getBBox]] 0] $flop]
    }
    set group {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend group [lindex $entry 1]
    }
    set first [expr {$count / 16 + ($chain < $count % 16)}]
    set shares [list [lrange $group 0 [expr {$first - 1}]] [lrange $group $first end]]
    foreach offset {0 1} share $shares {
      set number [expr {$chain + $offset}]
      lassign [dict get $engines $number] inst c pin
      set out_port scan_out\[$number\]
      set order [chain_order $share [centre [$pin getBBox]] [port_point $out_port]]
      set order [synchronizers_first $order $synchronizers]
      # The engine output gets a net of its own, so that no inner net keeps the port's name.
      set net [odb::dbNet_create $block scan_[$inst getName]_out_$c]
      connect_pin $pin $net
      set last [link_chain $order $net]
      drive_port $out_port $last
      lappend lines "$number [llength $order] clk [$inst getName]/scan_out\[$c\]"
    }
  }

  set order [chain_order $fabric_flops [port_point scan_in\[16\]] [port_point scan_out\[16\]]]
  set order [synchronizers_first $order $synchronizers]
  set last [link_chain $order [[$block findBTerm scan_in\[16\]] getNet]]
  drive_port scan_out\[16\] $last
  lappend lines "16 [llength $order] fabric_clk scan_in\[16\]"

  remove_scan_ties
  write_chain_list spoleto_tsu $lines
  puts "scan stitch: [llength $core_flops] clk flops on 16 shares after the engines, [llength $fabric_flops] fabric_clk flops on chain 16"
}
