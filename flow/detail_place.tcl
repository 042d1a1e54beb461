# ----------------------------------------------------------------------
# detail_place.tcl
# Port buffers, repair and legal placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 3_2_scan_stitch
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ======================================================================
# Repair
# ======================================================================

estimate_parasitics -placement
buffer_ports

repair_all_nets
repair_timing -setup

detailed_placement
check_placement -verbose
improve_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $reports/placed_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/placed_endpoints.rpt
set worst [open $reports/placed_worst.tsv w]
puts $worst "slack\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 500 -sort_by_slack -slack_max 100] {
    puts $worst [format "%.1f\t%s\t%s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst
report_worst_slack -max > $reports/placed_slack.rpt
report_tns > $reports/placed_tns.rpt
report_design_area > $reports/placed_area.rpt
check_setup -verbose > $reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt

# ======================================================================
# Supplies
# ======================================================================

# The repairs' buffers join the supply nets here. Any cell left without
# them is listed.
global_connect
set unpowered [open $reports/unpowered.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $unpowered "[$inst getName] [[$iterm getMTerm] getName]"
        }
    }
}
close $unpowered
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $reports/grid_placed_$net.rpt
}

save_stage placed 1
write_verilog $build_dir/placed.v
