# ----------------------------------------------------------------------
# routed_repair.tcl
# Timing repair on extracted parasitics, with rerouting
# ----------------------------------------------------------------------

# Each round repairs, routes the changed nets and extracts again, and a
# round that loses is taken back
repair_routed_timing \
    -setup_margin $routed_setup_margin \
    -hold_margin  $routed_hold_margin \
    -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
