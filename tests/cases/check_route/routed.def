VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 0 1200 ) E ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 20000 1200 ) W ;
END PINS
NETS 4 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 0 1200 ) ( 1100 * ) ;
    - mid ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1200 ) ( 9100 * )
      NEW M3 ( 9100 1200 ) ( * 1300 ) ;
    - out ( u_b Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M2 ( 9300 1200 ) ( 20000 * ) ;
    - spare ( u_b B ) + USE SIGNAL ;
END NETS
END DESIGN
