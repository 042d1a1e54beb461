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
# SRAM clock pins
# ======================================================================

# The tree builder clocks the SRAMs from a tree of their own, well ahead of
# the flops. Their clock pins come off the clock nets here and are hung on
# the register tree once it stands. The registers left on each old net
# later give the target arrival.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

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

set index 0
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

    # Nets in reach, by estimated error
    set ranked {}
    foreach candidate [dict get $candidates [$old_net getName]] {
        lassign $candidate net x y arrival
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance <= $clock_macro_reach} {
            set estimate [expr {$arrival + $clock_macro_delay + $clock_macro_wire * $distance}]
            lappend ranked [list [expr {abs($estimate - $target)}] $net]
        }
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_macro_tries - 1}]]
    if {![llength $ranked]} {
        lappend ranked [list 0 $old_net]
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
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1                          > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/cts_paths.rpt
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area                     > $reports/cts_area.rpt

global_connect
save_stage 4_cts
