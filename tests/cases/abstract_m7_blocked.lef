VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO heather_tdi
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN heather_tdi 0 0 ;
  SIZE 24.576 BY 10.08 ;
  PIN line_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.016 0.1 5.04 ;
    END
  END line_strobe
  OBS
    LAYER M6 ;
      RECT 0 0 24.576 10.08 ;
    LAYER M7 ;
      RECT 0 0 24.576 10.08 ;
  END
END heather_tdi

END LIBRARY
