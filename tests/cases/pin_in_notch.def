# Floorplan check case: rbk_valid stands on the notch's lower edge, which must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42160 0 ) ( 42160 12160 ) ( 22160 12160 ) ( 22160 22160 ) ( 0 22160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 11070 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - iss_ready + NET iss_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 15000 ) N ;
    - rbk_valid + NET rbk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 30000 12160 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
