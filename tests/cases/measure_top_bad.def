VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spoleto_tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 142000 ) ( 142000 142000 ) ( 142000 237000 ) ( 422000 237000 ) ( 422000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 65000 N DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_engine_0 tsu_engine + FIXED ( 0 0 ) N ;
    - u_engine_1 tsu_engine + FIXED ( 284000 0 ) N ;
    - u_engine_2 tsu_engine + FIXED ( 142000 0 ) N ;
    - u_engine_3 tsu_engine + FIXED ( 0 77000 ) FS ;
    - u_engine_4 tsu_engine + FIXED ( 142000 77000 ) FS ;
    - u_engine_5 tsu_engine + FIXED ( 142000 146000 ) N ;
    - u_engine_6 tsu_engine + FIXED ( 284000 77000 ) FS ;
    - u_engine_7 tsu_engine + FIXED ( 292000 146000 ) N ;
END COMPONENTS
END DESIGN
