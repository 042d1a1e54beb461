# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 3_1_global_place $threads_small
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Flops by clock domain
# ======================================================================

# Follows a clock net back through clock gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

set scan_masters [dict values $scan_swap]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_clock_chains} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ======================================================================
# Chain order
# ======================================================================

# Each domain is cut into vertical slices of equal flop count. A chain runs
# down the west half of its slice and back up the east half, so that both
# its ends lie towards the scan pins on the north edge.
proc order_slice {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up   [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    return [concat $down $up]
}

# A chain must not end on a synchronizer's first stage, whose output the
# shift would sample while it may still be settling
proc move_tail {chain} {
    global sync_first_stage
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [lindex $chain $index 0]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: a chain holds nothing but synchronizer first stages"
    }
    if {$index != $last} {
        set flop  [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $flop
    }
    return $chain
}

set chains {}
dict for {clock chain_numbers} $scan_clock_chains {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no flops on $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $chain_numbers]
    set total [llength $flops]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last  [expr {($slice + 1) * $total / $count - 1}]
        set chain [move_tail [order_slice [lrange $flops $first $last]]]
        dict set chains [lindex $chain_numbers $slice] [list $clock $chain]
    }
}

# ======================================================================
# Stitching
# ======================================================================

# SDFH has only QN, so each flop inverts what it shifts. The record gives
# the inversions from scan_in to each flop's SI and to scan_out.
set record [open $build_dir/scan_chains.txt w]
puts $record "# chain position instance si_inversions"
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock chain
    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set previous [$scan_in getNet]

    set position 0
    foreach flop $chain {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${number}_$position"]
            $output connect $previous
        }
        puts $record "$number [expr {$position + 1}] [string map {\\ {}} [$inst getName]] $position"
        incr position
    }

    # The RTL ties scan_out low through a buffer. The port moves to the last
    # flop's output, and the buffer and its tie go once nothing else reads
    # them.
    set old_net [$scan_out getNet]
    set drivers [lmap iterm [$old_net getITerms] { $iterm getInst }]
    $scan_out connect $previous
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
            set left [$net getITerms]
            if {[llength $left] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy [[lindex $left 0] getInst]
                odb::dbNet_destroy $net
            }
        }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }

    puts $record "# chain $number clock $clock length $position scan_out_inversions $position"
    puts "scan_stitch: chain $number on $clock, $position flops, ends on [lindex $chain end 0]"
}
close $record

save_stage 3_2_scan_stitch
