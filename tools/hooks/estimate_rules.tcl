# ----------------------------------------------------------------------
# estimate_rules.tcl
# Estimates that follow the extraction rules
# ----------------------------------------------------------------------

# With the rules read, the tree builder prices each clock wire as the
# extractor will see it on its routing layers, not at set_wire_rc's value.
set_extraction_rules_file $kit_dir/rcx_patterns.rules
