VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rideau_tnr
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 211.518 BY 142.56 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 200.000 0.000 200.024 0.300 ;
    END
  END clk
  OBS
    LAYER M3 ;
     RECT 0 0 211.518 142.56 ;
    LAYER M6 ;
     RECT 0 0 211.518 142.56 ;
  END
END rideau_tnr

END LIBRARY
