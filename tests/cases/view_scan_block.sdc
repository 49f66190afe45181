create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 100 -clock clk [get_ports {scan_in enable d}]
set_output_delay 100 -clock clk [get_ports {q gated_q}]
