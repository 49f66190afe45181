# FLOORPLAN
set engine_master tsu_engine
set vertical_channel 12.0            ;# upper bound, snapped down to the pin grid
set spine_channel 12.0               ;# upper bound, snapped down to whole rows
set upper_row_gap 4.0
set top_strip 26.0
set min_routing_layer M2
set max_routing_layer M7
set engine_pin_grid 0.432            ;# sites of 0.054 and M5 tracks of 0.048

# ENGINES
set engine_halo 1.08
set lower_orientation R0
set middle_orientation MX
set upper_orientation R0

# PINS
set pin_depth 0.5

# POWER
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 21.6
set m9_strap_width 1.6
set m9_strap_pitch 21.6

# TAPS
set tap_distance 20
set tie_group_size 16

# PLACEMENT
set place_density 0.6
set corner SS
