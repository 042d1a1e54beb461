# ----------------------------------------------------------------------
# floorplan_bad.def
# Placed design that breaks the floorplan targets
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gatun_sar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 160000 ) ( 192000 160000 ) ( 192000 80000 ) ( 320000 80000 ) ( 320000 0 ) ;
COMPONENTS 4 ;
    - u_send_intake.g_table[0].u_table.g_256x128.u_macro fakeram_256x128 + FIXED ( 5000 76000 ) N ;
    - u_send_intake.g_table[1].u_table.g_256x128.u_macro fakeram_256x128 + FIXED ( 25720 76000 ) FN ;
    - u_core_data_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 100000 100000 ) N ;
    - u_core_plain_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 110000 100000 ) N ;
END COMPONENTS
PINS 4 ;
    - sd_valid + NET sd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 60012 48 ) N ;
    - sd_data[0] + NET sd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 100020 ) N ;
    - pd_valid + NET pd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -48 ) ( 12 48 )
        + FIXED ( 250012 79952 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 12012 159952 ) N ;
END PINS
NETS 4 ;
    - sd_valid ( PIN sd_valid ) + USE SIGNAL ;
    - sd_data[0] ( PIN sd_data[0] ) + USE SIGNAL ;
    - pd_valid ( PIN pd_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_data_q_reg SI ) + USE SIGNAL ;
END NETS
END DESIGN
