# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

open_backend_stage final $eco_source_dir
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block   [ord::get_db_block]
set reports $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer

# ======================================================================
# Parasitics
# ======================================================================

# Sign-off's own extraction when it is given, else the flow's
if {$eco_spef ne ""} {
    read_spef $eco_spef
} else {
    extract_routed $build_dir/eco_before.spef
}
report_scenes eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_before.rpt

# ======================================================================
# State before the edits
# ======================================================================

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set cells_before [cell_states $block]
set pins_before  [net_pins $block]

# ======================================================================
# Sizing and buffers
# ======================================================================

global_route -start_incremental
repair_all_nets
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning

# Cells that kept their master stay where they are, so that only new and
# resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# ======================================================================
# Touched nets
# ======================================================================

# A net whose pins changed, or whose cells moved or changed size, loses
# its wires and is routed again
set touched {}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# ======================================================================
# Routing and fill
# ======================================================================

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/eco_drc.rpt \
    -verbose              1
filler_placement $filler_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/eco_check.rpt
puts "eco: [count_markers $reports/eco_check.rpt] router violations"
run_hook route_checks

# ======================================================================
# Outputs
# ======================================================================

save_stage final 1
write_verilog -remove_cells $filler_cells $build_dir/final.v

extract_routed $build_dir/final.spef
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
report_design_area > $reports/eco_area.rpt
