# ----------------------------------------------------------------------
# signal_m1.def
# Signal net with a wire and a patch on M1
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_m1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 2 ;
    - driver INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS

NETS 2 ;
    - good ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1090 1215 ) ( 4090 * ) VIA12
      NEW M2 ( 1090 1215 ) VIA12 ;
    - bad ( load Y ) ( driver A ) + USE SIGNAL
      + ROUTED M1 ( 4150 1215 ) ( 4150 2000 ) VIA12
      NEW M2 ( 4150 2000 ) ( 1150 * )
      NEW M1 ( 1150 2000 ) RECT ( -9 -20 9 20 ) ;
END NETS

END DESIGN
