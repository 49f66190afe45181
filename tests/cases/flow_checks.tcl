source flow/common.tcl
source flow/checks.tcl
source flow/tsu_engine/settings.tcl

proc expect_refusal {label script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "refused as expected: $label ($message)"
  } else {
    error "NOT refused: $label"
  }
}

read_libraries $corner
load_stage tsu_engine placed

# BAD CONSTRAINTS
expect_refusal "object that matches nothing" {read_checked_sdc tests/cases/flow_checks_unmatched.sdc}
expect_refusal "unclocked registers" {
  read_sdc tests/cases/flow_checks_unclocked.sdc
  check_constrained
}

# BAD MACRO
set block [ord::get_db_block]
set rams [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_ram]
set first [$block findInst [lindex $rams 0]]
set second [$block findInst [lindex $rams 1]]
lassign [$first getOrigin] x y
$first setPlacementStatus PLACED
$first setOrigin {*}[$second getOrigin]
expect_refusal "macros overlapping" {check_macros}
$first setOrigin -10000 $y
expect_refusal "macro outside the core" {check_macros}
$first setOrigin $x $y
check_macros

# BAD SUPPLY
set cell [lindex [$block getInsts] 100]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
expect_refusal "unconnected supply pin" {check_supplies {VDD VSS}}
puts "flow checks: every bad input refused"
