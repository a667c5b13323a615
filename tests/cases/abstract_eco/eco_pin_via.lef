VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdi_slice
  FOREIGN tdi_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 165.564 BY 147.96 ;
  PIN cal_rsp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.08 147.576 118.104 147.96 ;
    END
  END cal_rsp_data[25]
  PIN cal_rsp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.424 147.576 119.448 147.96 ;
    END
  END cal_rsp_data[26]
  PIN cal_rsp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 147.576 120.792 147.96 ;
    END
  END cal_rsp_data[27]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 143.84 165.564 144.128 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 141.68 165.564 141.968 ;
    END
  END VSS
  OBS
    LAYER M4 ;
     RECT  0 0.6 165.564 147.36 ;
    LAYER M5 ;
     RECT  0 0.6 165.564 147.36 ;
     RECT  118.08 147.36 118.104 147.576 ;
     RECT  119.424 147.36 119.448 147.576 ;
    LAYER M6 ;
     RECT  0 0.6 165.564 147.36 ;
  END
END tdi_slice

END LIBRARY
