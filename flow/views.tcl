# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing models of the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

# load_corners reads the libraries of each corner in corner_tags. A timing
# model is written with its own corner loaded alone, because with several
# corners loaded the models took the slow corner's minimum period and the
# typical supply. The abstract needs the macro views only.
if {$view_corner eq ""} {
    set corner_tags {}
} else {
    set corner_tags [list $view_corner $view_corner]
}
set view_origin [setting VIEW_ORIGIN "the working tree"]
open_backend_stage final
set block [ord::get_db_block]
file mkdir $view_dir

# ======================================================================
# Abstract
# ======================================================================

# Cuts a rectangle {x0 y0 x1 y1} by a hole, into up to four pieces
proc rect_minus {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} {
        return [list $rect]
    }
    set left  [expr {max($x0, $hx0)}]
    set right [expr {min($x1, $hx1)}]
    set pieces {}
    if {$x0 < $hx0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$x1 > $hx1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    if {$y0 < $hy0} { lappend pieces [list $left $y0 $right $hy0] }
    if {$y1 > $hy1} { lappend pieces [list $left $hy1 $right $y1] }
    return $pieces
}

if {$view_corner eq ""} {
    set abstract     $view_dir/$design.lef
    set raw_abstract $view_dir/work/${design}_uncut.lef
    file mkdir [file dirname $raw_abstract]
    write_abstract_lef -bloat_occupied_layers $raw_abstract

    # Notch, from the concave corner of the die to the corner of its box
    # that the die leaves out
    set dbu    [$block getDbUnitsPerMicron]
    set box    [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set x_edges [list [$box xMin] [$box xMax]]
    set y_edges [list [$box yMin] [$box yMax]]
    foreach point $points {
        lassign $point x y
        if {$x ni $x_edges && $y ni $y_edges} {
            set inner $point
        }
    }
    foreach x $x_edges {
        foreach y $y_edges {
            if {[list $x $y] ni $points} {
                set outer [list $x $y]
            }
        }
    }
    if {![info exists inner] || ![info exists outer]} {
        error "views: the die of $design is no L"
    }
    set notch {}
    foreach index {0 1} {
        lappend notch [expr {min([lindex $inner $index], [lindex $outer $index]) / double($dbu)}]
    }
    foreach index {0 1} {
        lappend notch [expr {max([lindex $inner $index], [lindex $outer $index]) / double($dbu)}]
    }

    # The abstract closes the box on every layer it blocks, notch included.
    # The notch holds the host's DMA engine, so each obstruction is cut
    # back to the L, which then stands for the outline. Obstructions on
    # the wells, implants and base layers are left out, because the chip
    # sees the block on M1 to M7 only.
    set routing_layers {M1 M2 M3 M4 M5 M6 M7}
    set source [open $raw_abstract]
    set target [open $abstract w]
    set in_obstruction 0
    set skipping 0
    set cut_count 0
    set dropped_layers {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skipping 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skipping [expr {$layer ni $routing_layers}]
            if {$skipping} {
                lappend dropped_layers $layer
            }
        }
        if {$skipping} {
            continue
        }
        if {$in_obstruction && [regexp {^\s*POLYGON} $line]} {
            error "views: obstruction polygon in $raw_abstract, which the cut to the L does not take"
        }
        if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} \
                $line -> indent x0 y0 x1 y1]} {
            puts $target $line
            continue
        }
        set pieces [rect_minus [list $x0 $y0 $x1 $y1] $notch]
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
            incr cut_count
        }
        foreach piece $pieces {
            puts $target "${indent}RECT  [join $piece " "] ;"
        }
    }
    close $source
    close $target
    puts "views: notch [join $notch " "] um cleared from $cut_count obstructions in $abstract"
    puts "views: obstructions left out on [join [lsort -unique $dropped_layers] " "]"
}

# ======================================================================
# Timing model
# ======================================================================

# Functional mode on the built tree
if {$view_corner ne ""} {
    set ::clock_tree_built 1
    read_sdc $view_sdc
    source $kit_dir/setRC.tcl
    read_spef $build_dir/final.spef

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set model $view_dir/${design}_$view_corner.lib
    write_timing_model -library_name ${design}_$view_corner $model

    # Header ahead of the library group
    set source [open $model]
    set text [read $source]
    close $source
    set target [open $model w]
    puts $target "/* [file tail $model]: interface timing of the routed $design at $view_corner,"
    puts $target "   with the clock insertion of its routed tree in every arc."
    puts $target "   The SRAM views are typical only and carry a 10 % derate at every corner,"
    puts $target "   so the minimum period and the SRAM clock pins' load on the tree are"
    puts $target "   estimates here. Written by flow/views.tcl from $build_dir/final.odb"
    puts $target "   and its SPEF, from $view_origin. */"
    puts -nonewline $target $text
    close $target
}
