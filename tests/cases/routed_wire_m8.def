# Routed-wiring check case: prd_valid runs on M8, above the top routing layer, which must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42160 0 ) ( 42160 12160 ) ( 22160 12160 ) ( 22160 22160 ) ( 0 22160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 11070 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - prd_valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 10044 5400 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10080 0 ) N ;
    - iss_valid + NET iss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 6000 ) N ;
    - prd_valid + NET prd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 8000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 20000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 20500 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( prd_valid_reg CLK ) + USE CLOCK
      + ROUTED M5 ( 10080 0 ) ( * 5000 )
      NEW M6 ( 10080 5000 ) ( 11000 * )
      NEW M2 ( 11000 5000 ) ( * 5500 ) ;
    - iss_valid ( PIN iss_valid ) ( prd_valid_reg D )
      + ROUTED M4 ( 0 6000 ) ( 9000 * )
      NEW M3 ( 9000 6000 ) ( * 5500 ) ;
    - prd_valid ( prd_valid_reg QN ) ( PIN prd_valid )
      + ROUTED M8 ( 11500 5500 ) ( * 8000 ) ( 0 * ) ;
    - scan_en ( PIN scan_en ) ( prd_valid_reg SE )
      + ROUTED M4 ( 0 20000 ) ( 10500 * )
      NEW M5 ( 10500 20000 ) ( * 5500 ) ;
END NETS
END DESIGN
