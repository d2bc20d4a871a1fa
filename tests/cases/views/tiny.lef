VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.984 0 12.016 0.256 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.988 0.288 20.012 ;
    END
  END b_out
  PIN c_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.988 39.712 30.012 40 ;
    END
  END c_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  39.2 0 40.8 40 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 60 40 ;
    LAYER M7 ;
      RECT 8.000 0.000 24.000 40.000 ;
      RECT 32.000 0.000 48.000 40.000 ;
      RECT 56.000 0.000 60.000 40.000 ;
  END
END tiny
END LIBRARY
