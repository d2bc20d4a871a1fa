VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rsv_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  OBS
    LAYER M1 ;
      RECT 0 0 20.0 10.0 ;
    LAYER M6 ;
      RECT 0 0 20.0 10.0 ;
  END
END rsv_slice

END LIBRARY
