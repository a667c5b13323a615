VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO heather_tdi
  FOREIGN heather_tdi 0 0 ;
  CLASS BLOCK ;
  SIZE 36.864 BY 24.84 ;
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
        RECT  10.192 24.648 10.216 24.84 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.384 24.648 10.408 24.84 ;
    END
  END scan_out[0]
  PIN status_line_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11 24.648 11.024 24.84 ;
    END
  END status_line_error
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8 0 9.6 24.84 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20.288 0 21.888 24.84 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 36.864 24.84 ;
    LAYER M2 ;
     RECT  0 0 36.864 24.84 ;
    LAYER M3 ;
     RECT  0 0 36.864 24.84 ;
    LAYER M4 ;
     RECT  0 0 36.864 24.84 ;
    LAYER M5 ;
     RECT  0 0 36.864 24.84 ;
    LAYER M6 ;
     RECT  0 0 36.864 24.84 ;
    LAYER M7 ;
     RECT  6.416 0.5 6.448 24.3 ;
     RECT  18.704 3 18.736 12 ;
     RECT  2 0 2.032 24.84 ;
    LAYER M8 ;
     RECT  0 0 36.864 24.84 ;
  END
END heather_tdi

END LIBRARY
