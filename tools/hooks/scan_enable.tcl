# ----------------------------------------------------------------------
# scan_enable.tcl
# Buffer tree for a port held by case analysis
# ----------------------------------------------------------------------

# Repair leaves the nets of ports under set_case_analysis alone unless
# told otherwise, and scan_en is held at 0 in the functional mode
repair_design -case_ports
