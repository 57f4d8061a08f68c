VERSION 5.8 ;
DESIGN serpens_cpb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 295000 ) ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d TAPCELL_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
