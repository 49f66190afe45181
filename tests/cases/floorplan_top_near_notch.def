VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spoleto_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 163600 ) ( 144690 163600 ) ( 144690 268600 ) ( 420000 268600 ) ( 420000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 21600 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 144690 268330 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_engine_0 tsu_engine + FIXED ( 0 21600 ) N ;
    - u_engine_2 tsu_engine + FIXED ( 142000 21600 ) FS ;
    - u_engine_1 tsu_engine + FIXED ( 284000 21600 ) FS ;
    - u_engine_4 tsu_engine + FIXED ( 0 98600 ) FS ;
    - u_engine_6 tsu_engine + FIXED ( 142000 98600 ) FS ;
    - u_engine_5 tsu_engine + FIXED ( 284000 98600 ) FS ;
    - u_engine_3 tsu_engine + FIXED ( 142000 167600 ) N ;
    - u_engine_7 tsu_engine + FIXED ( 290000 167600 ) N ;
END COMPONENTS
PINS 10 ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 136500 163350 ) N ;
    - lane1_valid + NET lane1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 137000 163278 ) N ;
    - lane2_valid + NET lane2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 142350 251000 ) N ;
    - lane3_valid + NET lane3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 142322 250000 ) N ;
    - seed_valid + NET seed_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 100000 250 ) N ;
    - seed_ready + NET seed_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 278000 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 92000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 92096 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -850 -850 ) ( 850 850 )
        + FIXED ( 200000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -850 -850 ) ( 850 850 )
        + FIXED ( 200000 110000 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT
      RECT ( 0 163600 ) ( 142000 268600 ) ;
    - LAYER M1
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M2
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M3
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M4
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M5
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M6
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M8
      RECT ( 0 163800 ) ( 141800 268600 ) ;
    - LAYER M9
      RECT ( 0 163800 ) ( 141800 268600 ) ;
END BLOCKAGES
END DESIGN
