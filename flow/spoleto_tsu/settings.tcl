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

# CLOCK TREE
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30                ;# ps
set hold_margin 4                    ;# ps

# ROUTING
set min_clock_layer M4
set route_adjustment 0.2
set route_iterations 1               ;# bounds the run while the spine overflows

# FILL
# Fill follows the threshold of its neighbours, so each flavour needs its own.
set decap_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
