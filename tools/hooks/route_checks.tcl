# ----------------------------------------------------------------------
# route_checks.tcl
# Opens and dead ends of the routed wires
# ----------------------------------------------------------------------

set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"
