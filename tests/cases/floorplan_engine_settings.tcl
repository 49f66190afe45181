# FLOORPLAN
set utilization 0.70
set aspect_ratio 0.5                 ;# core height over width
set core_margin 1.08                 ;# four rows, twenty sites
set min_routing_layer M2
set max_routing_layer M7

# MACROS
set macro_halo 1.08
set macro_y_grid 2.16                ;# rows of 0.27 and M4 tracks of 0.048
set macro_pin_keepout 4.32           ;# soft, beyond the halo on the pin side
set west_orientation MY
set east_orientation R0

# PINS
set pin_edge top
set pin_layer M5
set pin_corner_gap 2.0
set clock_slot 2.0

# POWER
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set sram_strap_width 0.216
set sram_strap_pitch 2.7

# TAPS
set tap_distance 20
set tie_group_size 16

# PLACEMENT
set place_density 0.65
set corner SS
