VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO heather_tdi
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN heather_tdi 0 0 ;
  SIZE 24.576 BY 10.08 ;
  PIN status_line_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.016 10.0 8.048 10.08 ;
    END
  END status_line_error
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.6 0 6.144 10.08 ;
        RECT 17.888 0 18.432 10.08 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT 0 0 24.576 10.08 ;
    LAYER M7 ;
      RECT 4.112 0 4.144 10.08 ;
      RECT 4.152 1.0 4.696 2.0 ;
      RECT 16.400 0 16.432 10.08 ;
  END
END heather_tdi

END LIBRARY
