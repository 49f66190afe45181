# UNREAD INPUTS
# With two corners loaded the timer lists input ports that drive nothing as unconstrained endpoints.
# Those ports are found from the netlist, not named, and taken off the list. Any other line of
# check_setup, or a count that does not match its names, stops the stage. Information messages that
# the timer prints while it updates fall into the same capture and are passed through.
proc check_constrained_reads {} {
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend unread [$bterm getName]
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set lines [split [string trim [sta::redirect_string_end]] "\n"]

  set expected -1
  set listed {}
  set others {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^\[INFO [A-Z]+-[0-9]+\]} $text]} {
      puts $text
      continue
    }
    if {$expected < 0 && [regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $text -> count]} {
      set expected $count
    } elseif {$expected >= 0 && [regexp {^\S+$} $text] && $text in $unread} {
      lappend listed $text
    } else {
      lappend others $line
    }
  }
  if {[llength $others] > 0 || ($expected >= 0 && $expected != [llength $listed])} {
    puts [join $lines "\n"]
    error "check_setup found unconstrained or unclocked logic"
  }
  puts "check_setup: clean but for [llength $listed] input(s) that nothing reads: [join $listed {, }]"
}
