# ----------------------------------------------------------------------
# extract.tcl
# Extraction options of the layout tool
# ----------------------------------------------------------------------

# The extractor drops all parasitics of a layout with shorts or opens. The
# router's own checks count those, so extraction keeps going past them.
lappend extract_options -allow_connection_faults
