VERSION 5.8 ;
DESIGN serpens_cpb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
