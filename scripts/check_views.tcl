# ----------------------------------------------------------------------
# check_views.tcl
# Abstract, timing models and constraints read back
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend_config.tcl]

set check_sdc   [setting VIEW_CHECK_SDC ""]
set check_kind  [setting VIEW_CHECK_KIND handoff]
set check_out   [setting VIEW_CHECK_OUT $view_dir/work/slack.txt]

# ======================================================================
# Constraints on the netlist and parasitics
# ======================================================================

# Times the hand-off netlist and SPEF with one SDC at the slow corner
# alone, as sign-off does, and writes each port's worst slack
proc time_constraints {} {
    global tech_lef platform_dir macro_masters view_dir design check_sdc check_kind check_out
    read_lef $tech_lef
    foreach lef [cell_views lef] {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach lib [concat [corner_libraries SS] [macro_libraries]] {
        read_liberty $lib
    }
    read_verilog $view_dir/$design.v
    link_design $design

    # The project's SDC measures the tree while it is read, so the SPEF
    # comes first. Its set_load then needs the SPEF read again.
    if {$check_kind eq "project"} {
        read_spef $view_dir/$design.spef
        set ::clock_tree_built 1
    }
    puts "check-views: reading $check_sdc"
    read_sdc $check_sdc
    puts "check-views: read $check_sdc"
    read_spef $view_dir/$design.spef

    set report [open $check_out w]
    set constrained 0
    foreach object [get_ports *] {
        set setup [get_property $object slack_max]
        set hold  [get_property $object slack_min]
        set late  ""
        if {[get_property $object direction] eq "output"} {
            set late [get_property $object arrival_max_rise]
        }
        puts $report [format "%-24s %s %s %s" [get_full_name $object] $setup $hold $late]
        if {[string is double -strict $setup] && abs($setup) < 1e20} {
            incr constrained
        }
    }
    close $report
    puts "check-views: sdc $check_kind [file tail $check_sdc], $constrained ports with setup slack"
}

# ======================================================================
# Abstract
# ======================================================================

proc read_abstract {} {
    global tech_lef view_dir design
    read_lef $tech_lef
    read_lef $view_dir/$design.lef

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "check-views: $view_dir/$design.lef holds no $design"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $obstruction_layers} {
            lappend obstruction_layers $layer
        }
    }
    puts [format "check-views: lef %s %.3f x %.3f um, %d pins, %d obstructions on %d layers (%s)" \
        $design [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        [llength [$master getMTerms]] [llength [$master getObstructions]] [llength $obstruction_layers] \
        [join [lsort $obstruction_layers] " "]]
}

# ======================================================================
# Timing models
# ======================================================================

proc read_models {} {
    global view_corners view_dir design
    define_corners {*}$view_corners
    foreach corner $view_corners {
        read_liberty -corner $corner $view_dir/${design}_$corner.lib
        set cell [get_lib_cells ${design}_$corner/$design]
        puts [format "check-views: lib %s %s, %d ports" \
            $corner [get_name $cell] [llength [get_lib_pins ${design}_$corner/$design/*]]]
    }
}

set_thread_count $threads
if {$check_sdc ne ""} {
    time_constraints
} else {
    read_abstract
    read_models
}
