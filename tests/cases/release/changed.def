VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gatun_sar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 0 ) ( 324000 81000 ) ( 194400 81000 ) ( 194400 162000 ) ( 0 162000 ) ;
COMPONENTS 1 ;
    - u_ahb_registers.u_request_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 27702 158760 ) FS ;
END COMPONENTS
END DESIGN
