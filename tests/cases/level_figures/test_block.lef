VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rsv_test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 7.2 BY 10.2 ;
  OBS
    LAYER M1 ;
      RECT 0 0 7.2 10.2 ;
  END
END rsv_test_block

END LIBRARY
