# ----------------------------------------------------------------------
# backend_config.tcl
# Clock tree, routing and finishing settings
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

# ======================================================================
# Corners and modes
# ======================================================================

# Each stage from the clock tree on repairs both modes at the slow and the
# fast corner. The SRAM views are typical only and serve both corners with
# the derate of the SDC. SLVT is loaded for the repairs, which swap only
# cells on failing paths.
set lib_dir         $platform_dir/lib/NLDM
set vt_flavours     [setting BACKEND_VT_FLAVOURS {LVT SLVT}]
set vt_cell_tags    {LVT L RVT R SLVT SL}
set shift_sdc       [setting SHIFT_SDC constraints/shift.sdc]
set corner_tags     {slow SS fast FF}
set scene_modes     {func shift}

proc corner_libraries {tag} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]
        }
    }
    return $files
}

proc macro_libraries {} {
    global lib_dir macro_masters
    return [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
}

proc cell_views {kind} {
    global platform_dir vt_flavours vt_cell_tags
    set files {}
    foreach vt $vt_flavours {
        set tag [dict get $vt_cell_tags $vt]
        switch $kind {
            lef { lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
            gds { lappend files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }
        }
    }
    return $files
}

proc load_corners {} {
    global tech_lef platform_dir macro_masters corner_tags
    read_lef $tech_lef
    foreach lef [cell_views lef] {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach {corner tag} $corner_tags {
        foreach lib [corner_libraries $tag] {
            read_liberty $lib
        }
    }
    foreach lib [macro_libraries] {
        read_liberty $lib
    }
}

# Reads both modes and makes a scene of each mode at each corner. Sourced
# again once the tree is built, so that port budgets follow it.
proc read_modes {} {
    global func_sdc shift_sdc corner_tags scene_modes kit_dir
    read_sdc -mode func  $func_sdc
    read_sdc -mode shift $shift_sdc
    if {![info exists ::scenes_defined]} {
        set ::scenes_defined 1
        foreach mode $scene_modes {
            foreach {corner tag} $corner_tags {
                define_scene ${mode}_$corner -mode $mode \
                    -liberty [concat [corner_libraries $tag] [macro_libraries]]
            }
        }
    }
    source $kit_dir/setRC.tcl
}

proc open_backend_stage {name {from ""}} {
    global build_dir threads
    if {$from eq ""} {
        set from $build_dir
    }
    set_thread_count $threads
    load_corners
    read_db $from/$name.odb
}

# ======================================================================
# Timing and checks
# ======================================================================

# Router markers of a check written to a file
proc count_markers {path} {
    set count 0
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Parasitics of the routed wires, handed to the timer through SPEF
proc extract_routed {spef} {
    global kit_dir
    set extract_options {}
    run_hook extract
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules {*}$extract_options
    write_spef $spef
    read_spef $spef
}

# Worst slack, total negative slack and failing endpoints of each scene,
# written to reports/STAGE_timing.rpt and the log
proc report_scenes {stage} {
    global build_dir corner_tags scene_modes
    set lines [list [format "%-12s %9s %10s %6s %9s %10s %6s" \
        scene setup_wns setup_tns fails hold_wns hold_tns fails]]
    foreach mode $scene_modes {
        foreach {corner tag} $corner_tags {
            set scene ${mode}_$corner
            set row [list $scene]
            foreach delay {max min} {
                set worst ""
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -scenes $scene -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                    set slack [get_property $path slack]
                    set total [expr {$total + $slack}]
                    incr failing
                }
                foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend row [format %.1f $worst] [format %.1f $total] $failing
            }
            lappend lines [format "%-12s %9s %10s %6s %9s %10s %6s" {*}$row]
        }
    }
    set report [open $build_dir/reports/${stage}_timing.rpt w]
    foreach line $lines {
        puts $report $line
        puts "$stage: $line"
    }
    close $report
}

# ======================================================================
# Clock tree
# ======================================================================

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, and M5 (19 ohm/um) stands for those layers.
set clock_wire_layer    M5
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_tree_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_buffer   BUFx8_ASAP7_75t_L

# A skew limit of zero asks for a tree without skew on purpose, which the
# repairs after the tree then leave as built. With a limit of 20 ps the
# tree kept 36 ps back for skew spent on data paths.
# Leaf clusters of at most 12 registers within 25 um. With 16 the skew was
# 46 ps at four banks.
set clock_max_skew      0
set clock_cluster_size  [setting CLOCK_CLUSTER_SIZE 12]
set clock_cluster_span  [setting CLOCK_CLUSTER_SPAN 25]

# Clock gate copies. Where the registers of one copy lie on both sides of
# an SRAM, its gated wires cross the SRAM on the upper layers; at the inner
# corner of the four-bank derivative the router took them round the
# crowded tracks there, and that branch came 35 ps late. With the split on
# (CLOCK_GATE_MACRO_SPLIT), such a cluster gets a copy on each side. A gate
# is also copied once its registers spread over 45 um (CLOCK_GATE_SPAN).
# With copies only beyond 60 um and no split, the segmenter's gated
# branches at three banks spread 34.1 ps.
set clock_gate_span          [setting CLOCK_GATE_SPAN 45]
set clock_gate_min_registers 16
set clock_gate_macro_split   [setting CLOCK_GATE_MACRO_SPLIT 1]

# SRAM clock buffers
set clock_macro_pins    {clk rclk wclk}
set clock_gate_cells    ICG*
set clock_macro_buffers {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_macro_offset  2.0
set clock_macro_lead    20
set clock_macro_reach   [setting CLOCK_MACRO_REACH 60]
set clock_macro_share   2
set clock_macro_delay   55
set clock_macro_wire    0.2
set clock_macro_tries   10

# Clock arrivals by leaf net
# The timer gives a pin's late arrival over every scene loaded, which is
# the slow corner's with the late derate. Arrivals are grouped by the net
# on each clock pin and by the clock gate above that net.
proc clock_branch {inst} {
    global clock_gate_cells
    while {1} {
        if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set driver ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} {
                        set driver [$load getInst]
                    }
                }
                break
            }
        }
        if {$driver eq ""} {
            return root
        }
        set inst $driver
    }
}

proc report_clock_leaves {path {clock core_clk}} {
    set leaves {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        dict lappend leaves [[$iterm getNet] getName] $late
    }

    set report [open $path w]
    set all {}
    set branches {}
    puts $report [format "%-40s %-56s %5s %8s %8s %8s" net branch sinks mean min max]
    foreach net [lsort [dict keys $leaves]] {
        set arrivals [dict get $leaves $net]
        set driver ""
        foreach load [[[ord::get_db_block] findNet $net] getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        set branch [expr {$driver eq "" ? "root" : [clock_branch $driver]}]
        set count [llength $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
        puts $report [format "%-40s %-56s %5d %8.1f %8.1f %8.1f" $net $branch $count $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        dict lappend branches $branch {*}$arrivals
        lappend all {*}$arrivals
    }

    puts $report ""
    puts $report [format "%-56s %6s %8s %8s %8s" branch sinks mean min max]
    dict for {branch arrivals} $branches {
        set count [llength $arrivals]
        puts $report [format "%-56s %6d %8.1f %8.1f %8.1f" $branch $count \
            [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    set sorted [lsort -real $all]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    set summary [format "late clock arrivals %s: %d registers, mean %.1f, min %.1f, max %.1f, skew %.1f, 5%%-95%% %.1f-%.1f" \
        $clock $count $mean [lindex $sorted 0] [lindex $sorted end] $skew \
        [lindex $sorted [expr {int(0.05 * $count)}]] [lindex $sorted [expr {int(0.95 * $count)}]]]
    puts $report ""
    puts $report $summary
    close $report
    puts $summary
}

# ======================================================================
# Repair
# ======================================================================

# Every SRAM address and data pin asks about 50 ps of hold, 63 ps with the
# derate. The margin covers the gap between the flow's estimate and the
# sign-off extraction at the fast corner.
set setup_margin        10
set hold_margin         10
set max_utilization     70
set repair_rounds       3
set routed_setup_margin 0
set routed_hold_margin  5

# ======================================================================
# Routing
# ======================================================================

# M2 and M3 carry the pin access of dense rows. The M6 and M7 capacity
# already excludes the straps. Lower values clear the global router's count
# of edges over the adjusted capacity, but then the detailed route does not
# close at the notch's inner corner.
set layer_adjustments {
    M2  0.50
    M3  0.30
    M4  0.20
    M5  0.20
    M6  0.10
    M7  0.10
}

# The SRAM views put signal pins 24 nm from the ends of their M4 supply
# bars, so a via dropped onto such a pin breaks M4 spacing. An M5 blockage
# over each pin edge makes the router enter the pins on M4 from outside.
# It keeps the wide-metal spacing clear of the M5 straps, which cover
# their own part of the edge.
set pin_edge_depth      0.060
set pin_edge_outside    0.012
set pin_edge_spacing    0.100

# Changes on the routed database. Every placed cell is locked while a
# repair runs, so that legalisation moves only new and resized cells, and
# the nets of the cells that changed lose their wires to be routed again.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc lock_placed {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc release_locked {locked} {
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Clock trim after routing. Where a few tree buffers clock only registers
# at one end of the spread of late arrivals, each tries every buffer size
# of its threshold voltage, timed on the extracted wires, and keeps the one
# that narrows the spread most while setup and hold keep their floors. The
# trim acts only above its target (the check's 30 ps limit is about 31 ps
# of this late, derated spread), and then routes the changed nets again.
set clock_trim_target       27.0
set clock_trim_window       3.0
set clock_trim_rounds       3
set clock_trim_passes       3
set clock_trim_setup_floor  30.0
set clock_trim_hold_floor   5.0

# Late arrival of every register clock pin under core_clk, SRAMs aside
proc clock_trim_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late ne ""} {
            dict set arrivals $iterm $late
        }
    }
    return $arrivals
}

proc clock_trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_trim_spread {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc clock_trim_slack {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
    return [get_property $path slack]
}

# Buffers of the tree above each register, with the earliest and latest
# arrival below each
proc clock_trim_cones {arrivals} {
    set cones {}
    dict for {iterm late} $arrivals {
        set inst [clock_trim_driver [$iterm getNet]]
        while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
            if {[dict exists $cones $inst]} {
                lassign [dict get $cones $inst] low high
                dict set cones $inst [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
            } else {
                dict set cones $inst [list $late $late]
            }
            set inst [clock_trim_driver [[$inst findITerm A] getNet]]
        }
    }
    return $cones
}

proc clock_trim_round {} {
    global clock_trim_window clock_trim_setup_floor clock_trim_hold_floor dont_use_cells
    set arrivals [clock_trim_arrivals]
    set values [dict values $arrivals]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set cones [clock_trim_cones $arrivals]

    # Topmost buffers whose registers all lie within the window of one end
    set ends {}
    dict for {inst range} $cones {
        lassign $range first last
        set late_end  [expr {$first >= $high - $clock_trim_window}]
        set early_end [expr {$last <= $low + $clock_trim_window}]
        if {!$late_end && !$early_end} {
            continue
        }
        set parent [clock_trim_driver [[$inst findITerm A] getNet]]
        if {$parent ne "" && [dict exists $cones $parent]} {
            lassign [dict get $cones $parent] parent_first parent_last
            if {($late_end && $parent_first >= $high - $clock_trim_window) ||
                ($early_end && $parent_last <= $low + $clock_trim_window)} {
                continue
            }
        }
        lappend ends $inst
    }

    set changed {}
    set spread [expr {$high - $low}]
    foreach inst $ends {
        set original [[$inst getMaster] getName]
        regexp {_ASAP7_75t_([A-Z]+)$} $original -> flavour
        set best $original
        set best_spread $spread
        foreach master [[ord::get_db] getLibs] {
            foreach cell [$master getMasters] {
                set name [$cell getName]
                if {![string match "BUFx*_ASAP7_75t_$flavour" $name] || $name eq $original} {
                    continue
                }
                set excluded 0
                foreach pattern $dont_use_cells {
                    if {[string match $pattern $name]} {
                        set excluded 1
                    }
                }
                if {$excluded} {
                    continue
                }
                replace_cell [$inst getName] $name
                set trial [clock_trim_spread [clock_trim_arrivals]]
                if {$trial < $best_spread - 0.1
                        && [clock_trim_slack max] >= $clock_trim_setup_floor
                        && [clock_trim_slack min] >= $clock_trim_hold_floor} {
                    set best $name
                    set best_spread $trial
                }
            }
        }
        replace_cell [$inst getName] $best
        if {$best ne $original} {
            puts [format "clock trim: %-40s %s to %s, spread %.1f to %.1f ps" [$inst getName] \
                $original $best $spread $best_spread]
            set spread $best_spread
            lappend changed $inst
        }
    }
    return $changed
}

# ======================================================================
# Finish
# ======================================================================

# Decap cells fill most of the gaps, which keeps the instance count low
set filler_cells        {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                         DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
                         FILLERxp5_ASAP7_75t_L}

# ======================================================================
# ECO
# ======================================================================

# The ECO reads the routed database of the frozen flow and writes its own
# final files into a folder of its own
set eco_source_dir      [setting ECO_SOURCE_DIR build/$design]
set eco_spef            [setting ECO_SPEF ""]
set eco_setup_margin    5
set eco_hold_margin     5

# ======================================================================
# Views
# ======================================================================

# A session writes the abstract when no corner is named, and otherwise
# the timing model of that one corner
set view_dir            [setting VIEW_DIR $build_dir/views]
set view_corner         [setting VIEW_CORNER ""]
set view_corners        [setting VIEW_CORNERS {SS TT FF}]
set view_sdc            [setting VIEW_SDC $view_dir/work/func.sdc]
