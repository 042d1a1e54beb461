# ----------------------------------------------------------------------
# dense_m7.def
# M7 straps every 2 um, a third of the tracks
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 16 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;

VIAS 1 ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ENCLOSURE 11 11 22 11 + ROWCOL 4 7 ;
END VIAS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1008 0 ) ( 1008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 5008 0 ) ( 5008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 9008 0 ) ( 9008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 13008 0 ) ( 13008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 17008 0 ) ( 17008 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 2000 ) ( 20000 2000 )
      NEW M6 0 + SHAPE STRIPE ( 1008 2000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 5008 2000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 9008 2000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 13008 2000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 17008 2000 ) via6_7 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3008 0 ) ( 3008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 7008 0 ) ( 7008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 11008 0 ) ( 11008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 15008 0 ) ( 15008 10000 )
      NEW M7 544 + SHAPE STRIPE ( 19008 0 ) ( 19008 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 6000 ) ( 20000 6000 )
      NEW M6 0 + SHAPE STRIPE ( 3008 6000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 7008 6000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 11008 6000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 15008 6000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 19008 6000 ) via6_7 ;
END SPECIALNETS

END DESIGN
