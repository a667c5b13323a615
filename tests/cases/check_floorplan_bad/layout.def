VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heather_tdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_ram0 fakeram_256x64 + FIXED ( 10000 5000 ) N ;
- u_ram1 fakeram_256x64 + FIXED ( 46720 5000 ) W ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 35000 540 ) FS ;
- u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
END COMPONENTS
PINS 3 ;
- samp0_valid + NET samp0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 20012 59900 ) N ;
- pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 99900 30012 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M9 ( -100 -100 ) ( 100 100 ) + PLACED ( 50000 59900 ) N ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 30000 0 ) ( 40000 60000 ) ;
END BLOCKAGES
NETS 3 ;
- samp0_valid ( PIN samp0_valid ) ( u_buffer A ) + USE SIGNAL ;
- pix_valid ( PIN pix_valid ) ( u_buffer Y ) + USE SIGNAL
  + ROUTED M7 ( 1008 10000 ) ( * 20000 ) ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
