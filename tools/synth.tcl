# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the block at the slow corner
# ----------------------------------------------------------------------

set top         $::env(DESIGN)
set out_dir     $::env(SYNTH_DIR)
set netlist     $::env(SYNTH_NETLIST)

file mkdir $out_dir

# ======================================================================
# Libraries
# ======================================================================

# LVT first, since the first library sets the units and the flop flavour.
# The macros' views come last.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN and be swapped to
# SDFH after the floorplan. Scan flops and clock gates come only by hand.
set_dont_use $::env(DONT_USE_CELLS)

# ======================================================================
# Design
# ======================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules give every cell its unit's name, for the count by unit. The
# build for layout stays flat, because the crossing exceptions name flat
# paths and would match nothing across kept module borders.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

# The derivative's wrapper sets the bank count itself and takes no parameter
set parameters {}
foreach parameter $::env(TOP_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that a constant keeps open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Reset synchronizer bypass cells stay as instantiated
set bypass_cells [get_cells -hierarchical -filter "ref_name =~ OAI22x1*"]
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
}

# ======================================================================
# Build
# ======================================================================

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cell_usage.txt
report_cell_usage -flat       > $out_dir/cell_usage_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 -path_delay max > $out_dir/paths.txt

write_netlist -flat -paths $netlist
