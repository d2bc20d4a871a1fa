VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsv_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11880 11880 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 40 STEP 54 270 ;
COMPONENTS 2 ;
    - u_block rsv_test_block + FIXED ( 540 540 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
