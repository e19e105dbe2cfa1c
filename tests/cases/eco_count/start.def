VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 4000 1080 )
      NEW M6 544 + SHAPE STRIPE ( 0 1600 ) ( 4000 1600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 4000 0 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 4000 2160 ) ;
END SPECIALNETS
NETS 5 ;
    - same ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 300 ) ( 900 * )
      NEW M2 ( 900 300 ) VIA23
      NEW M3 ( 900 300 ) ( * 700 ) ;
    - rewritten ( PIN in ) ( u3 A ) + USE SIGNAL
      + ROUTED M4 ( 1200 60 ) ( 1500 * )
      NEW M4 ( 1200 60 ) VIA45
      NEW M5 ( 1200 60 ) ( * 12 )
      NEW M5 ( 1200 60 ) RECT ( -12 0 12 24 ) ;
    - jog ( u4 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 400 * )
      NEW M3 ( 400 200 ) ( * 500 )
      NEW M2 ( 400 500 ) ( 700 * )
      NEW M2 ( 400 200 ) VIA23
      NEW M2 ( 400 500 ) VIA23 ;
    - detour ( u6 Y ) ( u7 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 300 ) ( 2600 * )
      NEW M2 ( 2600 300 ) VIA23
      NEW M3 ( 2600 300 ) ( * 900 ) ;
    - open ( u8 Y ) + USE SIGNAL ;
END NETS
END DESIGN
