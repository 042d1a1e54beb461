VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gatun_sar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 24000 20000 ) ( 24000 10000 ) ( 40000 10000 ) ( 40000 0 ) ;

PINS 6 ;
    - sd_valid + NET sd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 96 24 )
        + PLACED ( 0 5000 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 5000 0 ) N ;
    - pd_valid + NET pd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -96 ) ( 24 0 )
        + PLACED ( 30000 10000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -96 ) ( 24 0 )
        + PLACED ( 5000 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 30000 0 ) ( 30000 10000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 6320 0 ) ( 6320 20000 )
      NEW M7 544 + SHAPE STRIPE ( 34320 0 ) ( 34320 10000 ) ;
END SPECIALNETS

END DESIGN
