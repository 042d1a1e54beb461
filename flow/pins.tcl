# ----------------------------------------------------------------------
# pins.tcl
# Port pins by interface and edge
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_2_macros $threads_small
set block [ord::get_db_block]

# ======================================================================
# Edges
# ======================================================================

# Pins on horizontal edges leave on the vertical layer and the other way
# round. Positions fall on that layer's tracks.
proc on_track {value} {
    global pin_track
    expr {0.012 + round(($value - 0.012) / $pin_track) * $pin_track}
}

# Each pin reaches 0.048 um into the die from its edge. A polygon die's
# inner edges are no die boundary to place_pin, so the centres are given.
set pin_length 0.096
set inset [expr {$pin_length / 2}]
set placed 0
foreach span [pin_spans $block] {
    lassign $span edge low high ports
    set count [llength $ports]
    if {$count == 0} {
        continue
    }
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach port $ports {
        set along [on_track [expr {$low + ($index + 0.5) * $step}]]
        switch $edge {
            west    { set layer $pin_layer_v; set location [list $inset $along] }
            north   { set layer $pin_layer_h; set location [list $along [expr {$outline_height - $inset}]] }
            south   { set layer $pin_layer_h; set location [list $along $inset] }
            notch   { set layer $pin_layer_h; set location [list $along [expr {$notch_y - $inset}]] }
        }
        if {$layer eq $pin_layer_v} {
            set size [list $pin_length 0.024]
        } else {
            set size [list 0.024 $pin_length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
        incr placed
    }
    puts [format "pins: %-5s %8.3f %8.3f %4d ports, pitch %.3f" $edge $low $high $count $step]
}

set total [llength [$block getBTerms]]
if {$placed != $total} {
    error "pins: $total ports, but the groups place $placed"
}

# ======================================================================
# Notch obstruction
# ======================================================================

# The polygon floorplan blocks the notch on every layer from its edge on,
# so the end of each notch pin touched the obstruction (a short and an
# end-of-line marker a pin). On the pin layer the obstruction is opened
# over each pin, by the wide-metal spacing to the sides and above. Pins
# stay on the edge, and every other wire keeps that spacing from the notch.
set dbu        [$block getDbUnitsPerMicron]
set notch_low  [expr {round($notch_x * $dbu)}]
set notch_edge [expr {round($notch_y * $dbu)}]
set pin_layer  [[ord::get_db_tech] findLayer $pin_layer_h]

set notch_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $pin_layer && [$box yMin] == $notch_edge && [$box xMin] == $notch_low} {
        lappend notch_obstructions $obstruction
    }
}
if {[llength $notch_obstructions] != 1} {
    error "pins: found [llength $notch_obstructions] notch obstructions on $pin_layer_h, expected one"
}

set obstruction [lindex $notch_obstructions 0]
set box         [$obstruction getBBox]
set east        [$box xMax]
set top         [$box yMax]
set clearance   [$pin_layer getSpacing [$box getDY] 0]
set strip_top   [expr {$notch_edge + $clearance}]

set openings {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box getTechLayer] eq $pin_layer && [$pin_box yMax] == $notch_edge
                    && [$pin_box xMin] >= $notch_low} {
                lappend openings [list [expr {[$pin_box xMin] - $clearance}] [expr {[$pin_box xMax] + $clearance}]]
            }
        }
    }
}

odb::dbObstruction_destroy $obstruction
odb::dbObstruction_create $block $pin_layer $notch_low $strip_top $east $top
set x $notch_low
foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening low high
    if {$low > $x} {
        odb::dbObstruction_create $block $pin_layer $x $notch_edge $low $strip_top
    }
    set x [expr {max($x, $high)}]
}
if {$x < $east} {
    odb::dbObstruction_create $block $pin_layer $x $notch_edge $east $strip_top
}
puts [format "pins: notch obstruction on %s opened over %d pins, %.3f um around each" \
    $pin_layer_h [llength $openings] [expr {double($clearance) / $dbu}]]

save_stage 2_3_pins
