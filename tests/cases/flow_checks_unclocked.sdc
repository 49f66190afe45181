set_input_delay 100 [get_ports hit_valid*]
