# Grid share case: straps of 1 um every 2 um on M6 and every 4 um on M7, which take over a quarter of the tracks and must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 10000 ) ( 20000 10000 ) ( 20000 20000 ) ( 0 20000 ) ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 60 DO 833 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 1000 + SHAPE STRIPE ( 0 2000 ) ( 40000 2000 )
      NEW M6 1000 + SHAPE STRIPE ( 0 6000 ) ( 40000 6000 )
      NEW M6 1000 + SHAPE STRIPE ( 0 14000 ) ( 20000 14000 )
      NEW M7 1000 + SHAPE STRIPE ( 2000 0 ) ( 2000 20000 )
      NEW M7 1000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M7 1000 + SHAPE STRIPE ( 18000 0 ) ( 18000 20000 )
      NEW M7 1000 + SHAPE STRIPE ( 26000 0 ) ( 26000 10000 )
      NEW M7 1000 + SHAPE STRIPE ( 34000 0 ) ( 34000 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 1000 + SHAPE STRIPE ( 0 4000 ) ( 40000 4000 )
      NEW M6 1000 + SHAPE STRIPE ( 0 8000 ) ( 40000 8000 )
      NEW M6 1000 + SHAPE STRIPE ( 0 12000 ) ( 20000 12000 )
      NEW M6 1000 + SHAPE STRIPE ( 0 16000 ) ( 20000 16000 )
      NEW M7 1000 + SHAPE STRIPE ( 6000 0 ) ( 6000 20000 )
      NEW M7 1000 + SHAPE STRIPE ( 14000 0 ) ( 14000 20000 )
      NEW M7 1000 + SHAPE STRIPE ( 22000 0 ) ( 22000 10000 )
      NEW M7 1000 + SHAPE STRIPE ( 30000 0 ) ( 30000 10000 )
      NEW M7 1000 + SHAPE STRIPE ( 38000 0 ) ( 38000 10000 ) ;
END SPECIALNETS
END DESIGN
