# ----------------------------------------------------------------------
# macros.tcl
# Macro placement from the data flow
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_1_floorplan $threads_small
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Outline and grid
# ======================================================================

# Macros stand flush with the rows' extent, which ends on whole sites a
# little inside the core
set row_west   1e9
set row_south  1e9
set core_east  0.0
set core_top   0.0
set notch_east 1e9
set notch_top  0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set row_west  [expr {min($row_west, $x0)}]
    set row_south [expr {min($row_south, $y0)}]
    set core_east [expr {max($core_east, $x1)}]
    set core_top  [expr {max($core_top, $y1)}]
    if {$y0 >= $notch_y - $core_margin} {
        set notch_east [expr {min($notch_east, $x1)}]
    } else {
        set notch_top [expr {max($notch_top, $y1)}]
    }
}

# Macro origins sit on the 0.048 um grid of the M4 and M5 tracks
set grid 0.048

proc snap_up {value {offset 0.0}} {
    global grid
    expr {ceil(($value - $offset) / $grid - 1e-6) * $grid + $offset}
}

proc snap_down {value {offset 0.0}} {
    global grid
    expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}
}

# Macro pins sit 0.012 um in from the pin edge. A mirrored macro needs its
# own offset on the grid to bring them onto the M5 tracks, so back-to-back
# pairs keep a gap of a few nanometres.
proc track_offset {orientation width} {
    global grid
    if {$orientation ne "MY"} {
        return 0.0
    }
    set offset [expr {fmod(0.012 - ($width - 0.012), $grid)}]
    expr {$offset < 0 ? $offset + $grid : $offset}
}

# Pins on an edge keep macros 14 um off it, a pin-free edge has them flush
# with the rows
proc edge_margin {edge low high} {
    global block pin_keepout row_west row_south
    if {[pins_near $block $edge $low $high]} {
        return $pin_keepout
    }
    switch $edge {
        west    { return $row_west }
        south   { return $row_south }
        default { return 0.0 }
    }
}

# ======================================================================
# Groups
# ======================================================================

set placed_count 0
set total_count  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr total_count
    }
}

foreach {group master pattern} $macro_groups {
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend members [$inst getName]
        }
    }
    set members [lsort -dictionary $members]
    set macros($group) $members
    incr placed_count [llength $members]
    set size_master [[ord::get_db] findMaster $master]
    set width($group)  [expr {double([$size_master getWidth]) / $dbu}]
    set height($group) [expr {double([$size_master getHeight]) / $dbu}]
    puts "macros: $group [llength $members] x $master"
}
if {$placed_count != $total_count} {
    error "macros: $total_count macros in the design, but the groups find $placed_count"
}
if {[llength $macros(bitmap)] != [llength $macros(context)]} {
    error "macros: bitmaps and contexts do not pair up"
}

# ======================================================================
# South-west corner
# ======================================================================

# In queue behind the ai_ pins, loss tables behind the rx_ pins, pin edges
# facing west
set west_margin [edge_margin west 0 $outline_height]
set x [snap_up $west_margin]
set south_west [concat $macros(in_queue) $macros(loss_table)]
set south_west_end $x
foreach name $south_west {
    set group [expr {$name in $macros(in_queue) ? "in_queue" : "loss_table"}]
    set right [expr {$x + $width($group)}]
    set y [snap_up [edge_margin south $x $right]]
    set position($name) [list $x $y R0]
    set south_west_end $right
    set x [snap_up [expr {$right + $channel_min}]]
}

# ======================================================================
# Send tables and bank columns
# ======================================================================

# West to east: intake channel, send tables back to back, segmenter
# channel, then bank pairs that face each other across their logic channel
# and stand back to back with the next pair. An odd bank gets a channel of
# its own. The banks stand clear of the south-west macros by a channel, or
# back to back with them. Spare width goes to the intake channel, or, when
# it is too narrow for a channel, into the bank channels.
set bank_count  [llength $macros(bitmap)]
set pair_count  [expr {$bank_count / 2}]
set single      [expr {$bank_count % 2}]
set channels    [expr {$pair_count + $single}]
set column      $width(bitmap)
set send_width  [expr {2 * $width(send_table)}]

set fitted 0
foreach {channel_pair_try channel_send_try corner_try} [list \
        $channel_pair $channel_send $corner_gap \
        $channel_pair $channel_send 0.0 \
        $channel_min  $channel_min  0.0] {
    set span [expr {$bank_count * $column + $channels * $channel_pair_try}]
    set west_bound [expr {max($west_margin + $send_width + $channel_send_try, $south_west_end)}]
    set gap [expr {$west_bound - $south_west_end}]
    if {$gap > 1e-3 && $gap < $channel_min} {
        set west_bound [expr {$south_west_end + $channel_min}]
    }
    set extra [expr {$notch_east - $corner_try - $west_bound - $span}]
    if {$extra >= 0} {
        set fitted 1
        break
    }
}
if {!$fitted} {
    error "macros: $bank_count bank columns do not fit the west leg of a $outline_width um outline"
}

if {$extra >= $channel_min} {
    set bank_x [snap_down [expr {$notch_east - $corner_try - $span}]]
} else {
    set channel_pair_try [expr {$channel_pair_try + $extra / $channels}]
    set bank_x [snap_up $west_bound]
}
set send_east_x [snap_down [expr {$bank_x - $channel_send_try - $width(send_table)}] \
    [track_offset MY $width(send_table)]]

# The send tables carry M4 up to their facing edges. The pair is kept apart
# by M4's wide-metal spacing, because snapping alone left them 0.04 um apart.
# Bank columns that stand back to back, from two pairs on, keep it too.
set m4           [[ord::get_db_tech] findLayer M4]
set pair_spacing [expr {double([$m4 getSpacing [expr {round($height(send_table) * $dbu)}] 0]) / $dbu}]
set send_x [snap_down [expr {$send_east_x - $width(send_table) - $pair_spacing}]]
if {$send_x < $west_margin - 1e-6} {
    error "macros: the send tables do not fit west of the banks"
}
puts [format "macros: bank channels %.2f um, segmenter channel %.2f um, corner %.2f um" \
    $channel_pair_try $channel_send_try $corner_try]

set send_top  [expr {$core_top - [edge_margin north $send_x [expr {$send_x + $send_width}]]}]
set send_y    [snap_down [expr {$send_top - $height(send_table)}]]

lassign $macros(send_table) send_west send_east
set position($send_west) [list $send_x $send_y R0]
set position($send_east) [list $send_east_x $send_y MY]

set exact_x $bank_x
set previous_right 0.0
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set in_pair [expr {$bank < 2 * $pair_count}]
    if {$in_pair && $bank % 2 == 0} {
        set orientation MY
    } else {
        set exact_x [expr {$exact_x + $channel_pair_try}]
        set orientation R0
    }
    set x [snap_down $exact_x [track_offset $orientation $column]]
    if {$x < $previous_right + $pair_spacing} {
        set x [snap_up [expr {$previous_right + $pair_spacing}] [track_offset $orientation $column]]
    }
    set right [expr {$x + $column}]
    set previous_right $right
    set y [snap_up [edge_margin south $x $right]]
    set bitmap  [lindex $macros(bitmap) $bank]
    set context [lindex $macros(context) $bank]
    set position($bitmap)  [list $x $y $orientation]
    set context_y [snap_up [expr {$y + $height(bitmap) + $column_gap}]]
    set position($context) [list $x $context_y $orientation]
    if {$context_y + $height(context) > $core_top - [edge_margin north $x $right] + 1e-6} {
        error "macros: bank column $bank is taller than the west leg"
    }
    set exact_x [expr {$exact_x + $column}]
}

# ======================================================================
# South-east leg
# ======================================================================

# Out queue in the corner by the ao_ pins, path tables facing each other
# under the pd_ pins of the notch edge, clear of the queue by a full row
# width.
lassign $macros(out_queue) out_queue
set queue_x [snap_down [expr {$core_east - $width(out_queue)}]]
set queue_y [snap_up [edge_margin south $queue_x $outline_width]]
set position($out_queue) [list $queue_x $queue_y R0]

set path_top  [expr {$notch_top - [edge_margin notch $notch_x $outline_width]}]
set path_y    [snap_down [expr {$path_top - $height(path_table)}]]
set east_gap  [expr {$queue_y + $height(out_queue) + $pin_keepout <= $path_y ? 0.0 : $width(out_queue) + $pin_keepout}]
set path_east [snap_down [expr {$core_east - $east_gap - $width(path_table)}]]
set path_west [snap_down [expr {$path_east - $channel_pair - $width(path_table)}] [track_offset MY $width(path_table)]]
lassign $macros(path_table) path_a path_b
set position($path_a) [list $path_west $path_y MY]
set position($path_b) [list $path_east $path_y R0]

# ======================================================================
# Placement
# ======================================================================

foreach name [lsort -dictionary [array names position]] {
    lassign $position($name) x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "macros: %-56s %8.3f %8.3f %s" $name $x $y $orientation]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

save_stage 2_2_macros
