# ----------------------------------------------------------------------
# global_route.tcl
# Global routes and repair on their parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

open_backend_stage 4_cts
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set reports $build_dir/reports

# ======================================================================
# Routes
# ======================================================================

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes groute_unrepaired

# ======================================================================
# Repair
# ======================================================================

# Inside an incremental session the repaired nets are timed on estimates,
# and their new routes can detour through the hot spots. Each round is
# therefore timed again on its routes, and a round follows while setup or
# hold still fails.
proc repair_on_routes {round} {
    global setup_margin hold_margin max_utilization reports
    global_route -start_incremental
    repair_all_nets
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_utilization $max_utilization
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/congestion_round$round.rpt
    estimate_parasitics -global_routing
    report_scenes groute_round$round
}

for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_on_routes $round
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
}

# ======================================================================
# Reports
# ======================================================================

report_scenes groute
report_clock_leaves $reports/groute_clock_leaves.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1                          > $reports/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
report_clock_skew                      > $reports/groute_skew.rpt
report_clock_skew -hold               >> $reports/groute_skew.rpt
report_design_area                     > $reports/groute_area.rpt

# Guides for the per-layer congestion map
write_guides $build_dir/5_1_global_route.guide

global_connect
save_stage 5_1_global_route
