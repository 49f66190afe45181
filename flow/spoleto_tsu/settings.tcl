# FLOORPLAN
set engine_master tsu_engine
set vertical_channel 12.0            ;# upper bound, snapped down to the pin grid
set spine_channel 12.0               ;# upper bound, snapped down to whole rows
set upper_row_gap 4.0
set top_strip 26.0
set bottom_strip 21.6                ;# along the die's south edge, faced by the lower row
set notch_width_share 0.35           ;# the link receiver's corner of the bounding box
set notch_height_share 0.40
set min_routing_layer M2
set max_routing_layer M7
set engine_pin_grid 0.432            ;# sites of 0.054 and M5 tracks of 0.048

# ENGINES
set engine_halo 1.08
set lower_orientation MX
set middle_orientation MX
set upper_orientation R0

# PINS
set pin_depth 0.5
set notch_pin_inset 0.072            ;# more than the M4 and M5 line end keep-out of 0.048
set low_lane_pins 16.0               ;# um of the notch's lower edge west of its corner for lanes 0 and 1
set lane_pin_strap_margin 0.3        ;# um between a lane 0 or 1 pin and the engine's M7 straps

# POWER
set rail_width 0.018
set m7_strap_width 0.544              ;# over the engines
set m7_strap_spacing 0.096             ;# as the engine's own M6 pairs
set engine_m7_pitch 5.4
set m7_strap_pitch 10.8              ;# two rail pairs in each period
set m7_rail_strap_width 0.288
set m7_rail_strap_spacing 0.288
set m7_rail_strap_inset 0.1
set pin_stack_margin 0.2
set rail_strap_landing 0.54          ;# core straps end this far from an engine's north and south edges
set notch_stack_clearance 1.7        ;# um east of a notch pin without rail stacks
set m8_strap_width 1.7
set m8_strap_spacing 1.0             ;# for straps across the die
set m8_strap_pitch 5.4
set m9_strap_width 1.7
set m9_strap_spacing 1.0
set m9_strap_pitch 5.4

# TAPS
set tap_distance 20
set tie_group_size 16

# PLACEMENT
set place_density 0.6
set channel_density 0.4              ;# most cell area in the spine and the left channel
set trunk_density 0.15               ;# the trunk also carries everything between the strips
set corner SS

# SCAN ENABLE TREE
set scan_enable_tap_pitch 36.0       ;# um along a channel or strip between taps
set scan_enable_leaf_fanout 32
set scan_enable_root_cell BUFx12f_ASAP7_75t_R
set scan_enable_tap_cell BUFx12f_ASAP7_75t_R
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R

# CLOCK TREE
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 60                ;# ps, above the 50 or so that the tree keeps back for routing
set hold_margin 4                    ;# ps
# Hold repair may take setup slack down to this. Without it the hold buffers on the shared seed_ready
# logic of the merge root left 1.4 ps of setup, within the spread between the flow's and the sign-off's
# extraction.
set setup_margin 10                  ;# ps

# ROUTING
set min_clock_layer M4
set route_adjustment 0.2
set route_time_limit 2400            ;# s, a route that has not closed by then is stopped
set eco_rounds 3                      ;# ECO rounds after routing while extraction lists slew or load violations
set eco_max_slew 224                  ;# ps, 70% of the cells' 320 ps limit, for the ECO stage alone

# FILL
# Fill follows the threshold of its neighbours, so each flavour needs its own.
set decap_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
