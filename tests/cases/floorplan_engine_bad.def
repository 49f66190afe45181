VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 50000 ) ;
COMPONENTS 12 ;
    - u_list_0.u_macro fakeram7_64x28 + FIXED ( 1080 10000 ) FN ;
    - u_list_1.u_macro fakeram7_64x28 + FIXED ( 1080 16000 ) N ;
    - u_list_2.u_macro fakeram7_64x28 + FIXED ( 1080 22000 ) FN ;
    - u_list_3.u_macro fakeram7_64x28 + FIXED ( 1080 28000 ) FN ;
    - u_list_4.u_macro fakeram7_64x28 + FIXED ( 114290 10000 ) N ;
    - u_list_5.u_macro fakeram7_64x28 + FIXED ( 114290 16000 ) N ;
    - u_list_6.u_macro fakeram7_64x28 + FIXED ( 109290 22000 ) N ;
    - u_list_7.u_macro fakeram7_64x28 + FIXED ( 114290 28000 ) N ;
    - u_cell_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 5000 ) N ;
    - u_cell_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21080 5000 ) N ;
    - u_cell_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 22160 5000 ) N ;
    - u_cell_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 23240 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65000 50000 ) N ;
    - seed_valid + NET seed_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1000 ) ( 60 1000 )
        + FIXED ( 3000 25000 ) N ;
END PINS
END DESIGN
