# ----------------------------------------------------------------------
# floorplan.tcl
# L-shaped die, rows and tracks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set_thread_count $threads_small
load_libraries
read_verilog [setting NETLIST $build_dir/synth.v]
link_design $design

# ======================================================================
# Outline
# ======================================================================

# The die is the L itself, so rows, straps and routes stay out of the notch
set outline [list \
    0                0 \
    $outline_width   0 \
    $outline_width   $notch_y \
    $notch_x         $notch_y \
    $notch_x         $outline_height \
    0                $outline_height]

set low        $core_margin
set east       [expr {$outline_width - $core_margin}]
set north      [expr {$outline_height - $core_margin}]
set inner_x    [expr {$notch_x - $core_margin}]
set inner_y    [expr {$notch_y - $core_margin}]
set core [list \
    $low        $low \
    $east       $low \
    $east       $inner_y \
    $inner_x    $inner_y \
    $inner_x    $north \
    $low        $north]

initialize_floorplan -die_area $outline -core_area $core -site $site
source $kit_dir/make_tracks.tcl

save_stage 2_1_floorplan
