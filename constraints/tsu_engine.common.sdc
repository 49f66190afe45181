# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en selects capture (0) in func and shift (1) in shift, and is never timed as data.
set_case_analysis $scan_shift [get_ports scan_en]

# DRIVERS AND LOADS
# Views for the top are written with port drivers left out, because they would count into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The list RAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# PORT BUDGETS
# Every data port meets one register inside, which needs well under a quarter of the
# period, so half the period is left outside for the top's channel wiring and repeaters.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {$clk_period / 2.0}]

set data_inputs [get_ports {rst_n hit_valid* hit_last* hit_data* crossing_valid crossing_number* crossing_lost seed_ready cfg_valid cfg_write cfg_select cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set data_outputs [get_ports {load_ready* seed_valid seed_data* cfg_rdata* scan_out*}]
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
