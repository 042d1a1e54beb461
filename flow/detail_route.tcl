# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and repair on extracted parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

open_backend_stage 5_1_global_route
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block   [ord::get_db_block]
set reports $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer

# ======================================================================
# SRAM pin access
# ======================================================================

# Each blockage covers the pin edge of one SRAM, on the side where most of
# its signal pins lie, less the parts near an M5 strap
set m5      [[ord::get_db_tech] findLayer M5]
set dbu     [$block getDbUnitsPerMicron]
set depth   [expr {round($pin_edge_depth * $dbu)}]
set outside [expr {round($pin_edge_outside * $dbu)}]
set spacing [expr {round($pin_edge_spacing * $dbu)}]

set straps {}
foreach name [list $power_net $ground_net] {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m5} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set blockages 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found && $x - [$box xMin] < [$box xMax] - $x} {
            incr west
        } elseif {$found} {
            incr east
        }
    }
    if {$west >= $east} {
        set pieces [list [list [expr {[$box xMin] - $outside}] [expr {[$box xMin] + $depth}]]]
    } else {
        set pieces [list [list [expr {[$box xMax] - $depth}] [expr {[$box xMax] + $outside}]]]
    }

    foreach strap $straps {
        lassign $strap strap_low strap_bottom strap_high strap_top
        if {$strap_top <= [$box yMin] || $strap_bottom >= [$box yMax]} {
            continue
        }
        set cut_low  [expr {$strap_low - $spacing}]
        set cut_high [expr {$strap_high + $spacing}]
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $piece
                continue
            }
            if {$cut_low > $low} {
                lappend kept [list $low [expr {min($high, $cut_low)}]]
            }
            if {$cut_high < $high} {
                lappend kept [list [expr {max($low, $cut_high)}] $high]
            }
        }
        set pieces $kept
    }

    foreach piece $pieces {
        lassign $piece low high
        if {$high - $low >= [$m5 getWidth]} {
            odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]
            incr blockages
        }
    }
}
puts "droute: $blockages M5 blockages over SRAM pin edges"

# ======================================================================
# Routing
# ======================================================================

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/droute_drc.rpt \
    -verbose              1

# ======================================================================
# Repair on extracted parasitics
# ======================================================================

extract_routed $build_dir/5_2_route.spef
report_scenes droute_unrepaired
run_hook routed_repair

# ======================================================================
# Checks and reports
# ======================================================================

drt::check_drc -output_file $reports/droute_check.rpt
puts "droute: [count_markers $reports/droute_check.rpt] router violations"
run_hook route_checks

# Extraction drops the router's patches, so the database is written first
global_connect
save_stage 5_2_route

extract_routed $build_dir/5_2_route.spef
report_scenes droute
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1                          > $reports/droute_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/droute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_limits.rpt
