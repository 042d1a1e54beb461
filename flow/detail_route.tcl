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

proc route_detailed {drc_report} {
    global bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $drc_report \
        -verbose              1
}

route_detailed $reports/droute_drc.rpt

# ======================================================================
# Repair on extracted parasitics
# ======================================================================

extract_routed $build_dir/5_2_route.spef
report_scenes droute_unrepaired
run_hook routed_repair

# ======================================================================
# Port buffers
# ======================================================================

# Placement puts a buffer on every data input, and a repair may take it
# out again: at four banks rx_data[23] and rx_data[40] came to drive an
# AO32 gate straight from the pin. Each input that reaches a cell other
# than a buffer or an inverter gets a buffer back beside its pin. Only the
# new buffers move in legalisation, and the nets they touch are routed
# again. The clocks and the ports held by case analysis are left as they
# are. Where no input needs it, nothing here changes the layout.
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffer_skip {core_clk fabric_clk scan_en scan_mode}

proc unbuffered_inputs {block skip} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip || $net eq "NULL"} {
            continue
        }
        set logic {}
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
                lappend logic $iterm
            }
        }
        if {[llength $logic]} {
            lappend found [list $bterm $logic]
        }
    }
    return $found
}

set unbuffered [unbuffered_inputs $block $port_buffer_skip]
puts "droute: [llength $unbuffered] inputs reach logic without a buffer"
if {[llength $unbuffered]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set index 0
    set touched {}
    foreach entry $unbuffered {
        lassign $entry bterm loads
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {!$found} {
            error "droute: input [$bterm getName] has no pin shape"
        }
        set pins [lmap iterm $loads {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        # Two microns inside the edge that holds the pin
        set die [$block getDieArea]
        set x [expr {min(max($pin_x, [$die xMin] + 2 * $dbu), [$die xMax] - 2 * $dbu) / double($dbu)}]
        set y [expr {min(max($pin_y, [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu) / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins $pins] \
            -location [list $x $y] -buffer_name port_buffer_$index -net_name port_net_$index]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend touched [$bterm getNet] [[$buffer findITerm Y] getNet]
        puts [format "droute: %-16s buffered again at (%.1f, %.1f) for %s" [$bterm getName] $x $y [join $pins ", "]]
        incr index
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detailed $reports/droute_port_buffers_drc.rpt
    extract_routed $build_dir/5_2_route.spef
    report_scenes droute_port_buffers
}

# ======================================================================
# Nets held by case analysis
# ======================================================================

# Both modes hold scan_en and scan_mode, so the timer gives their buffer
# trees no slew, and no repair sees what the routed wires do to them (at
# three banks an INVx1 ended up driving eleven scan enables over 152 um,
# 521 ps at SS). The hold is lifted in both modes for one repair on the
# extracted wires and then put back, func last, whose mode the commands
# had. Only new and resized cells move in legalisation, and only their
# nets are routed again.
set cells_before [cell_states $block]
set locked [lock_placed $block]
global_route -start_incremental
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
repair_design
foreach {mode level} {shift 1 func 0} {
    set_mode $mode
    set_case_analysis $level [get_ports {scan_en scan_mode}]
}
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
if {[llength $repaired]} {
    detailed_placement
}
release_locked $locked
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
destroy_wires $touched
global_route -end_incremental
puts "droute: [llength $repaired] cells added or resized on the case-held nets, [dict size $touched] nets routed again"
if {[dict size $touched]} {
    route_detailed $reports/droute_case_nets_drc.rpt
    extract_routed $build_dir/5_2_route.spef
    report_scenes droute_case_nets
}

# ======================================================================
# Clock trim
# ======================================================================

# Only the resized buffers move in legalisation, and only their nets are
# routed again. The new routes move the arrivals again, so the trim is
# repeated on the new extraction while the spread stays above its target.
set clock_spread [clock_trim_spread [clock_trim_arrivals]]
puts [format "droute: late clock spread %.1f ps, trim target %.1f ps" $clock_spread $clock_trim_target]
for {set pass 0} {$pass < $clock_trim_passes && $clock_spread > $clock_trim_target} {incr pass} {
    set locked [lock_placed $block]
    global_route -start_incremental
    set trimmed {}
    for {set round 0} {$round < $clock_trim_rounds} {incr round} {
        set changed [clock_trim_round]
        lappend trimmed {*}$changed
        if {![llength $changed] || [clock_trim_spread [clock_trim_arrivals]] <= $clock_trim_target} {
            break
        }
    }
    set trimmed [lsort -unique $trimmed]
    if {![llength $trimmed]} {
        release_locked $locked
        global_route -end_incremental
        break
    }
    foreach inst $trimmed {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    release_locked $locked
    set touched {}
    foreach inst $trimmed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    destroy_wires $touched
    global_route -end_incremental
    route_detailed $reports/droute_clock_trim_drc.rpt
    extract_routed $build_dir/5_2_route.spef
    report_scenes droute_clock_trim
    set clock_spread [clock_trim_spread [clock_trim_arrivals]]
    puts [format "droute: trim pass %d, %d tree buffers resized, %d nets routed again, late clock spread %.1f ps" \
        [expr {$pass + 1}] [llength $trimmed] [dict size $touched] $clock_spread]
}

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
