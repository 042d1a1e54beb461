# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

open_backend_stage placed
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
run_hook estimate_rules
set block   [ord::get_db_block]
set reports $build_dir/reports

# ======================================================================
# Scan enable
# ======================================================================

# Placement buffers scan_en under case analysis. A netlist that reaches
# this stage without that tree gets it here.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
if {$scan_enable_loads > $scan_enable_fanout} {
    puts "cts: scan_en drives $scan_enable_loads pins, buffering it"
    estimate_parasitics -placement
    repair_all_nets
}

# ======================================================================
# Clock gate copies
# ======================================================================

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# A gate whose registers spread over more than clock_gate_span gets a copy
# for each cluster of them, and every gate moves to the centroid of its
# own registers. A gated branch then reaches its registers through about
# as much wire as the free tree does, so the tree builder can balance the
# two above the leaves. Clusters come from k-means on the register
# locations, seeded at quantiles along the wider axis.
proc cluster_points {points count} {
    set spread_x [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]] -
                        [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]}]
    set spread_y [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] -
                        [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance -1
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        set clusters {}
        foreach group $members {
            if {![llength $group]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach point $group {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            lappend centres $centre
            lappend clusters [list $centre $group]
        }
        set count [llength $centres]
    }
    return $clusters
}

# Splits each cluster whose registers lie on both sides of an SRAM, with
# at least min registers on each side within the SRAM's height, at the
# SRAM's middle, until none does.
proc split_at_macros {clusters macros min} {
    set done {}
    while {[llength $clusters]} {
        set clusters [lassign $clusters cluster]
        lassign $cluster centre members
        set parts {}
        foreach macro $macros {
            lassign $macro low bottom high top
            set west 0
            set east 0
            foreach member $members {
                lassign $member x y
                if {$y > $bottom && $y < $top} {
                    if {$x < $low} {
                        incr west
                    } elseif {$x > $high} {
                        incr east
                    }
                }
            }
            if {$west >= $min && $east >= $min} {
                set middle [expr {($low + $high) / 2.0}]
                set west_members {}
                set east_members {}
                foreach member $members {
                    if {[lindex $member 0] < $middle} {
                        lappend west_members $member
                    } else {
                        lappend east_members $member
                    }
                }
                set parts [list $west_members $east_members]
                break
            }
        }
        if {![llength $parts]} {
            lappend done $cluster
            continue
        }
        foreach part $parts {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $part {
                set sum_x [expr {$sum_x + [lindex $member 0]}]
                set sum_y [expr {$sum_y + [lindex $member 1]}]
            }
            lappend clusters [list [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]] $part]
        }
    }
    return $done
}

set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
        }]
    }
}
set gate_copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match $clock_gate_cells [$master getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} {
            lassign [iterm_xy $load] x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $load]
        }
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set low  [expr {int(0.05 * [llength $points])}]
    set high [expr {int(0.95 * [llength $points])}]
    set spread [expr {max([lindex $xs $high] - [lindex $xs $low], [lindex $ys $high] - [lindex $ys $low])}]
    set count [expr {min(int(ceil($spread / $clock_gate_span)), [llength $points] / $clock_gate_min_registers)}]
    set clusters [cluster_points $points [expr {max($count, 1)}]]
    if {$clock_gate_macro_split} {
        set clusters [split_at_macros $clusters $macro_boxes $clock_gate_min_registers]
    }

    set index 0
    foreach cluster $clusters {
        lassign $cluster centre members
        lassign $centre x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach member $members {
                set load [lindex $member 2]
                $load disconnect
                $load connect $copy_net
            }
            incr gate_copies
        }
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        puts [format "cts: %-48s %4d registers at (%6.1f, %6.1f)" [$copy getName] [llength $members] $x $y]
        incr index
    }
}
puts "cts: $gate_copies clock gate copies"
detailed_placement
check_placement -verbose

# ======================================================================
# SRAM clock pins
# ======================================================================

# The tree builder clocks the SRAMs from a tree of their own, well ahead of
# the flops. Their clock pins come off the clock nets here and are hung on
# the register tree once it stands. The registers left on each old net
# later give the target arrival.
proc is_register_clock {iterm} {
    global clock_gate_cells
    set master [[$iterm getInst] getMaster]
    if {[string match $clock_gate_cells [$master getName]]} {
        return 0
    }
    return [expr {[$master getType] eq "CORE" && [$master isSequential] && [$iterm isClocked]}]
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $clock_macro_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set registers {}
        foreach load [$net getITerms] {
            if {[is_register_clock $load]} {
                lappend registers [[$load getInst] getName]
            }
        }
        lappend macro_clock_pins [list $iterm $net $registers]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the clock nets"

# ======================================================================
# Trees
# ======================================================================

set tree_options {}
run_hook clock_tree
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -tree_buf                     $clock_tree_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_buffer       $clock_sink_buffer \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    {*}$tree_options

# ======================================================================
# SRAM clock pins on the register tree
# ======================================================================

# Each SRAM gets a clock buffer of its own beside its clock pins. Its input
# goes on the inner tree net that brings the SRAM clock nearest to the
# registers around it, less a small lead. An early SRAM clock eases the
# 50 ps hold at its inputs, and its read data has most of the cycle to
# spare.
proc nearest_register_leaf {block registers x y} {
    set best_net ""
    set best_distance -1
    foreach name $registers {
        set clock_pin [[$block findInst $name] findITerm CLK]
        lassign [iterm_xy $clock_pin] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_net [$clock_pin getNet]
        }
    }
    return $best_net
}

proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Inner nets of the tree below a net, through buffers alone, as
# {net x y arrival} of their drivers. Leaf nets, which reach registers, are
# left out.
proc inner_tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set inner 1
        set outputs {}
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend outputs [$output getNet]
                    }
                }
            } else {
                set inner 0
            }
        }
        if {$inner && [info exists driver]} {
            lassign [iterm_xy $driver] x y
            lappend found [list $current $x $y [pin_arrival $driver]]
        }
        unset -nocomplain driver
        lappend queue {*}$outputs
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set macro_groups {}
set candidates {}
foreach entry $macro_clock_pins {
    lassign $entry iterm old_net registers
    dict lappend macro_groups [[$iterm getInst] getName] $entry
    if {![dict exists $candidates [$old_net getName]]} {
        dict set candidates [$old_net getName] [inner_tree_nets $old_net]
    }
}

# Each tree net takes one SRAM buffer, and only from near its driver.
# Three SRAM buffers up to 120 um from one inner net had made its whole
# subtree 30 ps late after routing. Where every net in reach is taken, as
# for the last of four bank columns, a net takes a second SRAM buffer.
set index 0
set macro_taken {}

proc macro_holders {net} {
    global macro_taken
    if {[dict exists $macro_taken [$net getName]]} {
        return [dict get $macro_taken [$net getName]]
    }
    return {}
}
dict for {name entries} $macro_groups {
    lassign [lindex $entries 0] first_pin old_net registers
    lassign [iterm_xy $first_pin] pin_x pin_y

    # Target from the registers on the nearest leaf
    set leaf [nearest_register_leaf $block $registers $pin_x $pin_y]
    set arrivals {}
    foreach load [$leaf getITerms] {
        if {[is_register_clock $load]} {
            lappend arrivals [pin_arrival $load]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $clock_macro_lead}]

    # Free nets in reach by estimated error, else nets with room for one more
    set ranked {}
    for {set held 0} {$held < $clock_macro_share && ![llength $ranked]} {incr held} {
        foreach candidate [dict get $candidates [$old_net getName]] {
            lassign $candidate net x y arrival
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            if {$distance <= $clock_macro_reach && [llength [macro_holders $net]] == $held} {
                set estimate [expr {$arrival + $clock_macro_delay + $clock_macro_wire * $distance}]
                lappend ranked [list [expr {abs($estimate - $target)}] $net]
            }
        }
    }
    # The SRAM's old net is the pre-tree clock, far too early for it, so a
    # pin with no tree net in reach stops the flow
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_macro_tries - 1}]]
    if {![llength $ranked]} {
        set nearest {}
        foreach candidate [dict get $candidates [$old_net getName]] {
            lassign $candidate net x y
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set holders [macro_holders $net]
            lappend nearest [list $distance [$net getName] [expr {[llength $holders] ? [join $holders ", "] : "free"}]]
        }
        foreach entry [lrange [lsort -real -index 0 $nearest] 0 5] {
            puts [format "cts:   %-28s %6.1f um, %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
        }
        error [format "cts: no free tree net within %.0f um of the clock pins of %s" $clock_macro_reach $name]
    }

    # Buffer just outside the pin edge
    set pins {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $old_net
        lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    set box [[$block findInst $name] getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {double($pin_x) / $dbu + $side * $clock_macro_offset}]
    set y [expr {double($pin_y) / $dbu}]
    set buffer [insert_buffer -buffer_cell [lindex $clock_macro_buffers 0] -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index]
    set buffer [$block findInst [get_full_name $buffer]]
    set buffer_input [$buffer findITerm A]

    # Each candidate net and buffer size is timed in place
    set best_error -1
    foreach entry $ranked {
        set net [lindex $entry 1]
        $buffer_input connect $net
        foreach size $clock_macro_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {abs([pin_arrival $first_pin] - $target)}]
            if {$best_error < 0 || $error < $best_error} {
                set best_error $error
                set best_net $net
                set best_size $size
            }
        }
    }
    $buffer_input connect $best_net
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    if {[llength [macro_holders $best_net]]} {
        puts "cts: $name shares [$best_net getName] with [join [macro_holders $best_net] {, }]"
    }
    dict lappend macro_taken [$best_net getName] $name
    puts [format "cts: %-44s %-18s from %-26s %5.1f ps off the target" \
        $name $best_size [$best_net getName] $best_error]
    incr index
}

# ======================================================================
# Constraints after the tree
# ======================================================================

# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree is built
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_scenes cts_unrepaired

# ======================================================================
# Repair
# ======================================================================

repair_all_nets
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_clock_skew                      > $reports/cts_skew.rpt
report_clock_skew -hold               >> $reports/cts_skew.rpt
report_clock_latency                  >> $reports/cts_skew.rpt
report_clock_leaves $reports/cts_clock_leaves.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1                          > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/cts_paths.rpt
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area                     > $reports/cts_area.rpt

global_connect
save_stage 4_cts
