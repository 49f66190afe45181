# CLOCKS
set clk_period 1134
set fabric_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk fabric_clk}]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# The block's own constraints count each budget from the clock at a register near the mean of its
# tree, and the model folds that insertion into its arcs. The session therefore sets clk_early,
# clk_late, fabric_clk_early and fabric_clk_late (ps) to that register's arrival in the routed block.
# An input is launched at the late arrival for setup and the early one for hold, and an output is
# captured at the early arrival for setup and the late one for hold, as the routed block times them.
proc port_input {clock early late max ports} {
  set_input_delay -clock $clock -max [expr {$late + $max}] $ports
  set_input_delay -clock $clock -min $early $ports
}

proc port_output {clock early late max ports} {
  set_output_delay -clock $clock -max [expr {$max - $early}] $ports
  set_output_delay -clock $clock -min [expr {-$late}] $ports
}

# CORE CLOCK PORTS
port_input clk $clk_early $clk_late 400 [get_ports lane*]
port_input clk $clk_early $clk_late 450 [get_ports crossing_*]
port_input clk $clk_early $clk_late 570 [get_ports seed_ready]
port_output clk $clk_early $clk_late 570 [get_ports {seed_valid seed_data*}]

# FABRIC CLOCK PORTS
port_input fabric_clk $fabric_clk_early $fabric_clk_late 2000 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
port_output fabric_clk $fabric_clk_early $fabric_clk_late 2000 [get_ports {hreadyout hresp hrdata*}]
