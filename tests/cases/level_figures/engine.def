VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsv_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1481 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1250 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 468 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_strap + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - u_slice_0 rsv_slice + FIXED ( 30000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - rdret_valid + NET rdret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 256 )
        + FIXED ( 12016 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 0 ) ( 800 30000 )
        + FIXED ( 60000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 16000 1000 ) ( 16000 29000 )
      NEW M7 0 + SHAPE STRIPE ( 16000 5000 ) via6_7_strap
      NEW M6 288 + SHAPE STRIPE ( 1000 5000 ) ( 79000 5000 ) ;
END SPECIALNETS
NETS 1 ;
    - rdret_valid ( PIN rdret_valid ) + USE SIGNAL
      + ROUTED M7 ( 12016 0 ) ( * 6000 ) VIA67
      NEW M6 ( 12016 6000 ) ( 20000 * ) ;
END NETS
END DESIGN
