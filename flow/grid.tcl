# ----------------------------------------------------------------------
# grid.tcl
# Power grid on M1 to M7
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_4_taps $threads_small

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ======================================================================
# Core grid
# ======================================================================

# The M7 straps are the block's supply pins, because the chip grid feeds
# the block on M7 alone
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ======================================================================
# Macro grids
# ======================================================================

define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_m5_width -pitch $regfile_m5_pitch \
    -offset $regfile_m5_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Over the other macros the core's M5 straps drop onto their M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ======================================================================
# Checks
# ======================================================================

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}

save_stage 2_5_grid
