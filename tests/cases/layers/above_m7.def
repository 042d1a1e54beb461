# ----------------------------------------------------------------------
# above_m7.def
# Supply strap on M8 and a via through V7
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN above_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;

VIAS 1 ;
    - via7_8 + RECT M7 ( -272 -144 ) ( 272 144 ) + RECT V7 ( -250 -120 ) ( 250 120 ) + RECT M8 ( -272 -144 ) ( 272 144 ) ;
END VIAS

PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -5000 ) ( 272 5000 )
        + FIXED ( 5008 5000 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5008 0 ) ( 5008 10000 )
      NEW M8 544 + SHAPE STRIPE ( 0 4000 ) ( 20000 4000 )
      NEW M7 0 + SHAPE STRIPE ( 5008 4000 ) via7_8 ;
END SPECIALNETS

END DESIGN
