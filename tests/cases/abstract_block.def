VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10000 9916 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3024 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3120 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 3024 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M2 ( -10000 -9 ) ( 10000 9 )
        + FIXED ( 10000 9720 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M2 ( -10000 -9 ) ( 10000 9 )
        + FIXED ( 10000 270 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 9720 ) ( 20000 9720 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 9720 ) ( 20000 9720 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 )
      + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - data_in[0] ( PIN data_in[0] )
      + ROUTED M4 ( 42 3024 ) ( 5000 * ) VIA34_1_4_78_78
      NEW M3 ( 5000 3024 ) ( * 5000 ) ;
    - data_out ( PIN data_out )
      + ROUTED M4 ( 15000 3024 ) ( 19958 * ) ;
END NETS
END DESIGN
