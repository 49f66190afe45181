# FLOORPLAN
# The outline keeps the aspect of the first engine and is sized for the target utilization from the
# synthesized cell area, with the growth of release 1.3 from synthesis to the final layout (taps
# included), less a small margin for the repair of the wider search.
set die_width 209.196
set die_height 105.84
set utilization 0.52
set layout_growth 1.064              ;# final over synthesized cell area, scan twins counted, in run r05
set core_margin 1.08                 ;# four rows, twenty sites
set min_routing_layer M2
set max_routing_layer M6

# MACROS
set macro_halo 1.08
set ram_gap 4.8                      ;# between RAMs in a stack, so that the RAM pitch is 10.8
set macro_y_grid 10.8                ;# rows of 0.27, M4 tracks of 0.048 and M6 pairs of 5.4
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
set m5_strap_pitch 2.7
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

# CLOCK TREE
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30                ;# ps
set hold_margin 10                   ;# ps, for the slack that flat timing takes off at the top

# ROUTING
set min_clock_layer M4
set route_adjustment 0.2
set route_iterations 64

# FILL
# Fill follows the threshold of its neighbours, so each flavour needs its own.
set decap_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
