# VIEW CHECK
# A written view is read back and held to the loaded block. Every port must have an arc, each
# clock must launch and capture, and scan_en must have a setup and a hold arc against each clock.
# Inputs that nothing reads are the exception, found from the netlist.
proc check_view {library cell path clocks} {
  read_liberty $path
  set model [get_lib_cells -quiet $library/$cell]
  if {$model eq ""} {
    error "$path holds no cell $library/$cell"
  }

  set arc_ports {}
  set launch_clocks {}
  set capture_clocks {}
  set scan_setup {}
  set scan_hold {}
  foreach arc_set [$model timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    if {$from ne $to} {
      lappend arc_ports $to
    }
    if {$role eq "setup"} {
      lappend capture_clocks $from
      if {$to eq "scan_en"} {
        lappend scan_setup $from
      }
    } elseif {$role eq "hold" && $to eq "scan_en"} {
      lappend scan_hold $from
    } elseif {$role eq "Reg Clk to Q"} {
      lappend launch_clocks $from
    }
  }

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
    if {$clock ni $scan_setup} {
      lappend missing "scan_en (setup against $clock)"
    }
    if {$clock ni $scan_hold} {
      lappend missing "scan_en (hold against $clock)"
    }
  }
  set view [file tail $path]
  if {[llength $missing] > 0} {
    error "$view has no arc for [llength $missing] port(s): [join [lrange $missing 0 9] {, }]"
  }
  puts "$view: [llength [$model timing_arc_sets]] arc sets, every read port, [join $clocks { and }] and scan_en covered"
}
