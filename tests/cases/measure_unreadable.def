VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_inverter_0 INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inverter_1 INVx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - u_inverter_2 INVx2_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_mystery MYSTERY_CELL + PLACED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
