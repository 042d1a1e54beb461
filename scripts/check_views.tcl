# ----------------------------------------------------------------------
# check_views.tcl
# Abstract and timing models read back by the layout tool
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend_config.tcl]

# ======================================================================
# Abstract
# ======================================================================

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
puts [format "check-views: lef %s %.3f x %.3f um, %d pins, %d obstructions on %d layers" \
    $design [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength [$master getMTerms]] [llength [$master getObstructions]] [llength $obstruction_layers]]

# ======================================================================
# Timing models
# ======================================================================

define_corners {*}$view_corners
foreach corner $view_corners {
    read_liberty -corner $corner $view_dir/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    puts [format "check-views: lib %s %s, %d ports" \
        $corner [get_name $cell] [llength [get_lib_pins ${design}_$corner/$design/*]]]
}
