VERSION 5.8 ;
DESIGN census_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
