VERSION 5.8 ;
DESIGN serpens_cpb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3663 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 3663 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
