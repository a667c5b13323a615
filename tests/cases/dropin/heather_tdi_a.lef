VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO heather_tdi
  FOREIGN heather_tdi 0 0 ;
  CLASS BLOCK ;
  SIZE 36.864 BY 27 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.192 20.024 ;
    END
  END clk_core
  PIN line_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.192 0.192 20.216 ;
    END
  END line_strobe
  PIN pix_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  36.672 20 36.864 20.024 ;
    END
  END pix_valid
  PIN samp0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.192 ;
    END
  END samp0_valid
  PIN samp0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.48 0 5.504 0.192 ;
    END
  END samp0_data[0]
  PIN samp0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.96 0 5.984 0.192 ;
    END
  END samp0_data[1]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 26.808 10.024 27 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.384 26.808 10.408 27 ;
    END
  END scan_out[0]
  PIN status_line_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11 26.808 11.024 27 ;
    END
  END status_line_error
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8 0 9.6 27 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20.288 0 21.888 27 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 36.864 27 ;
    LAYER M2 ;
     RECT  0 0 36.864 27 ;
    LAYER M3 ;
     RECT  0 0 36.864 27 ;
    LAYER M4 ;
     RECT  0 0 36.864 27 ;
    LAYER M5 ;
     RECT  0 0 36.864 27 ;
    LAYER M6 ;
     RECT  0 0 36.864 27 ;
    LAYER M7 ;
     RECT  6.416 0.5 6.448 26.5 ;
     RECT  18.704 3 18.736 12 ;
    LAYER M8 ;
     RECT  0 0 36.864 27 ;
  END
END heather_tdi

END LIBRARY
