# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_6_scan_swap
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
