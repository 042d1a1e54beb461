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

save_stage 2_3_pins
