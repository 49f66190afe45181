# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold; both have only QN, so the data
# path keeps its polarity. SE joins the net of the scan_en port. SI is tied low in groups of flops
# that lie next to each other in name order, until the chains are stitched after global placement.
# The ties are kept from repair, which would otherwise give every SI a tie cell of its own.
proc swap_scan_flops {group_size} {
  global tie_low_master tie_low_pin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
  }
  set tie_master [$db findMaster $tie_low_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

  set count 0
  set tie_net NULL
  set ties {}
  foreach inst $flops {
    set name [[$inst getMaster] getName]
    regsub {^DFFHQN} $name SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan twin $scan_name for [$inst getName]"
    }
    # swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    if {$count % $group_size == 0} {
      set index [expr {$count / $group_size}]
      set tie [odb::dbInst_create $block $tie_master scan_tie_low_$index]
      set tie_net [odb::dbNet_create $block scan_tie_low_$index]
      [$tie findITerm $tie_low_pin] connect $tie_net
      lappend ties $tie $tie_net
    }
    [$inst findITerm SI] connect $tie_net
    incr count
  }
  foreach {tie net} $ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "scan swap: $count flops, [expr {($count + $group_size - 1) / $group_size}] tie cells"

  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
}
