# FLOORPLAN
set engine_master tsu_engine
set vertical_channel 12.0
set spine_channel 12.0
set upper_row_gap 4.0
set top_strip 26.0
set bottom_strip 21.6
set min_routing_layer M2
set max_routing_layer M7

# PINS
set pin_depth 0.5
set notch_pin_inset 0.1
set low_lane_pins 80.0
