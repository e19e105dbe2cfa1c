# SLVT share case: three of four logic cells are SLVT, which must fail; the tap and the filler do not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 0 ) ( 10000 10000 ) ( 0 10000 ) ;
COMPONENTS 6 ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_b INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_c BUFx4_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
END DESIGN
