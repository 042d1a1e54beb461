# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_6_scan_swap
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ======================================================================
# Regions
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bounding box in um of the macros of one group of the floorplan
proc group_box {group} {
    global block dbu macro_groups
    set box {}
    foreach {name master pattern} $macro_groups {
        if {$name ne $group} {
            continue
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
                continue
            }
            set bbox [$inst getBBox]
            set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            set edges [lmap edge $edges {expr {double($edge) / $dbu}}]
            if {$box eq {}} {
                set box $edges
            } else {
                lassign $box x0 y0 x1 y1
                lassign $edges a0 b0 a1 b1
                set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                              [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            }
        }
    }
    if {$box eq {}} {
        error "global_place: no macro of group $group"
    }
    return $box
}

# The picker's flops stand over its tables up to the notch edge, from a
# little west of them, and the steering FIFO from the loss tables to the
# first bank column, below the send tables
proc region_box {name} {
    global outline_width outline_height notch_y core_margin pin_keepout picker_reach steering_top
    switch $name {
        picker {
            lassign [group_box path_table] x0 - - y0
            return [list [expr {$x0 - $picker_reach}] $y0 \
                         [expr {$outline_width - $core_margin}] [expr {$notch_y - $core_margin}]]
        }
        steering {
            lassign [group_box loss_table] - - x0
            lassign [group_box bitmap] x1
            return [list $x0 $core_margin $x1 $steering_top]
        }
        intake {
            lassign [group_box send_table] x1
            lassign [group_box loss_table] - - - y0
            return [list $pin_keepout $y0 $x1 [expr {$outline_height - $core_margin}]]
        }
    }
    error "global_place: no box for region $name"
}

# Bus index of a register name, for the order along its box
proc register_index {name} {
    if {[regexp {\[(\d+)\]\$?[^\[]*$} $name -> index]} {
        return $index
    }
    return 0
}

# The members stand on a grid over their box, in bus order column by
# column, and stay fixed while the rest is placed around them. Detailed
# placement then makes them legal with the rest.
set guided {}
foreach {name patterns} $plan_regions {
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $core_path$pattern [$inst getName]]} {
                lappend members [list [register_index [$inst getName]] [$inst getName] $inst]
                break
            }
        }
    }
    if {![llength $members]} {
        error "global_place: region $name finds no register"
    }
    set members [lsort -integer -index 0 [lsort -index 1 $members]]
    lassign [region_box $name] x0 y0 x1 y1
    set site       [[lindex [$block getRows] 0] getSite]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set rows    [expr {max(1, int(($y1 - $y0) / $row_height) - 1)}]
    set columns [expr {int(ceil(double([llength $members]) / $rows))}]
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0 - $row_height) / $rows}]
    set index 0
    foreach member $members {
        set inst [lindex $member 2]
        set x [expr {$x0 + ($index / $rows) * $pitch_x}]
        set y [expr {$y0 + ($index % $rows) * $pitch_y}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend guided $inst
        incr index
    }
    puts [format "global_place: region %-9s %5d registers on %d x %d in (%.1f %.1f) (%.1f %.1f)" \
        $name [llength $members] $columns $rows $x0 $y0 $x1 $y1]
}

# ======================================================================
# Placement
# ======================================================================

global_placement -timing_driven -density $place_density
foreach inst $guided {
    $inst setPlacementStatus PLACED
}

save_stage 3_1_global_place
