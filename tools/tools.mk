# ----------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout and check tools
# ----------------------------------------------------------------------

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_SCRIPT    := tools/synth.tcl
SYNTH            = gatesyn $(SYNTH_SCRIPT)
SYNTH_REF        = gatesyn ref --top $(DESIGN) $(addprefix -G ,$(TOP_PARAMETERS)) \
                   $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
                   --remove-port scan_out --findings $(EQ_DIR)/reference.findings

# Reads past an array end, one bank count a call
INDEX_LINT       = tools/run_index_lint.sh

# ======================================================================
# Layout
# ======================================================================

PNR              = laypnr -no_init -no_splash -exit

# Warnings that a constraint named nothing (ports, cells, pins, nets,
# clocks) or did nothing at all
PNR_SDC_MISSES  := STA-03(49|5[0-9]|6[0-9])|STA-047[0-9]

# ======================================================================
# Equivalence
# ======================================================================

EQUIV_CHECK      = eqcheck --config
EQ_TEMPLATE     := tools/eqcheck.job

# ======================================================================
# Simulation
# ======================================================================

SIM              = poppy sim
