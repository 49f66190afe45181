set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# CELL LIST
set stream [open $::env(SYNTH_DONT_USE)]
set barred [split [string trim [read $stream]] "\n"]
close $stream
# Registers map to DFFHQN alone, since the layout swaps each for the SDFH scan flop of
# the same drive. Clock gates come only from the RTL wrapper.
lappend barred DFFHQx4_* DFFLQ* DFFASRHQN* DFFHQNV* DFFHQNH* SDF* DHL* DLL* ICG*
set_dont_use -quiet $barred
set_thread_count 4

# SOURCES
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# REGISTERS
# Registers keep their names and polarity, even when constant or equal, so the sign-off
# comparison against the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 -group_path_count 10 > $out/paths.txt
report_design_area > $out/area.txt
