# ----------------------------------------------------------------------
# repair_case_ports.tcl
# Design repair including ports under case analysis
# ----------------------------------------------------------------------

repair_design -case_ports
