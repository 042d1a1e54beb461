# ----------------------------------------------------------------------
# taps.tcl
# Row cuts, end caps and well taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_3_pins $threads_small

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $row_halo \
    -halo_width_y   $row_halo

save_stage 2_4_taps
