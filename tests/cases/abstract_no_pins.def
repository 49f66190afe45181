VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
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
