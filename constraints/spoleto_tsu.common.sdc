# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en selects capture (0) in func and shift (1) in shift, and is never timed as data.
set_case_analysis $scan_shift [get_ports scan_en]

# DRIVERS AND LOADS
# Views for the chip are written with port drivers left out, because they would count into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set lanes [get_ports lane*]
set_input_delay {*}$core -max 400 $lanes
set_input_delay {*}$core -min 0 $lanes

set crossing_numbers [get_ports crossing_*]
set_input_delay {*}$core -max 450 $crossing_numbers
set_input_delay {*}$core -min 0 $crossing_numbers

set_input_delay {*}$core -max 570 [get_ports seed_ready]
set_input_delay {*}$core -min 0 [get_ports seed_ready]
set seeds [get_ports {seed_valid seed_data*}]
set_output_delay {*}$core -max 570 $seeds
set_output_delay {*}$core -min 0 $seeds

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival fabric_clk]

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 15 run on clk and chain 16 on fabric_clk. In shift the tester gets half of each
# period. In func the scan ports carry nothing, so they keep a tenth, which leaves the chain ends
# of the engines far from the scan pins the rest of the cycle.
set scan_share [expr {$scan_shift ? 0.5 : 0.1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$clk_period * $scan_share}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$clk_period * $scan_share}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max [expr {$fabric_period * $scan_share}] [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max [expr {$fabric_period * $scan_share}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# CLOCK DOMAIN CROSSINGS
# The bridge holds address, data and read data stable until its four-phase handshake
# returns, and each strobe passes a two-flop synchronizer. One period of the faster clock
# bounds the spread between a held word and its strobe, so no word is caught mid-change.
set crossing_bound [expr {min($clk_period, $fabric_period)}]
# Core to fabric: read data, acknowledge and the core reset state, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
# Fabric to core: request, address, write flag and write data, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning, and the synchronizers take either capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
# As above, fabric to core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# The reset ports get a zero delay on their own clock so that they count as constrained.
# The bound below, not this delay, decides their timing.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
# rst_n and fabric_rst_n switch at any time and enter three-flop synchronizers, so they
# carry the crossing bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
# No hold check on the resets, for the same reason.
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]
