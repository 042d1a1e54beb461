# ----------------------------------------------------------------------
# finish.tcl
# Fill, final checks and the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

open_backend_stage 5_2_route
set ::clock_tree_built 1
read_modes
set block   [ord::get_db_block]
set reports $build_dir/reports

# ======================================================================
# Fill
# ======================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose

# ======================================================================
# Checks
# ======================================================================

drt::check_drc -output_file $reports/final_drc.rpt
puts "finish: [count_markers $reports/final_drc.rpt] router violations"
run_hook route_checks

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
puts "finish: $unplaced instances not placed"

# ======================================================================
# Outputs
# ======================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written before it
save_stage final 1
write_verilog -remove_cells $filler_cells $build_dir/final.v

# ======================================================================
# Timing
# ======================================================================

extract_routed $build_dir/final.spef
report_scenes final
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1                          > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_skew                      > $reports/final_skew.rpt
report_clock_skew -hold               >> $reports/final_skew.rpt
report_design_area                     > $reports/final_area.rpt
report_cell_usage                      > $reports/final_cells.rpt
