# ----------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS          := $(RESULTS)/views
VIEW_CORNERS   := SS TT FF
VIEW_MODEL_SDC := $(VIEWS)/work/func.sdc
VIEW_MODES     := func shift
VIEW_FILES     := $(VIEWS)/$(DESIGN).lef \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
                  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
                  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
                  $(VIEWS)/derive_stack.py

VIEW_INPUTS    := flow/views.tcl $(RESULTS)/final.odb $(TECH_LEF)
VIEW_SETTINGS  := --var "VT=$(BACKEND_VT_FLAVOURS)" \
                  --section flow/config.tcl:Design,Loading\ and\ saving \
                  --section flow/backend_config.tcl:Corners\ and\ modes,Views
VIEW_ENV        = VIEW_DIR=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC=$(VIEW_MODEL_SDC)

# Commit of the sources that a view is written from, for its header
VIEW_COMMIT    := $(shell git rev-parse --short HEAD 2>/dev/null)
view_origin     = commit $(VIEW_COMMIT)$(if $(shell git status --porcelain -- $(1) 2>/dev/null), with local changes)

.PHONY: views check-views

views: $(VIEW_FILES)

# ======================================================================
# Abstract
# ======================================================================

$(STAMPS)/views_lef.sum: FORCE $(RESULTS)/final.odb
	@$(STAMP) $@ $(VIEW_INPUTS) $(VIEW_SETTINGS)

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views_lef.sum
	@mkdir -p $(VIEWS) $(LOGS)
	$(VIEW_ENV) $(PNR) -log $(LOGS)/views_lef.log flow/views.tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/views_lef.log; exit 1)
	@grep "^views:" $(LOGS)/views_lef.log

# ======================================================================
# Timing models
# ======================================================================

# The models are written without set_driving_cell, because a model can
# count the clock port's driver into every arc
$(VIEW_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

# model_rules CORNER
define model_rules
$(STAMPS)/views_$(1).sum: FORCE $(RESULTS)/final.odb $(RESULTS)/final.spef $(VIEW_MODEL_SDC)
	@$$(STAMP) $$@ $(VIEW_INPUTS) $(RESULTS)/final.spef $(VIEW_MODEL_SDC) $(KIT)/setRC.tcl \
	    $(VIEW_SETTINGS) --var CORNER=$(1)

$(VIEWS)/$(DESIGN)_$(1).lib: $(STAMPS)/views_$(1).sum
	@mkdir -p $(VIEWS) $(LOGS)
	$$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_ORIGIN="$$(call view_origin,flow/views.tcl $(FUNC_SDC))" \
	    $$(PNR) -log $(LOGS)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/views_$(1).log; exit 1)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rules,$(corner))))

# ======================================================================
# Netlist, parasitics and constraints
# ======================================================================

$(VIEWS)/$(DESIGN).v: $(RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(RESULTS)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/derive_stack.py: scripts/derive_stack.py
	@mkdir -p $(@D)
	cp $< $@

# The hand-off SDC of a mode is the project's, evaluated on the routed
# block with its port budgets tied to their reference registers, so that
# it needs nothing from the sign-off installation
VIEW_MODE_SDC_func  := $(FUNC_SDC)
VIEW_MODE_SDC_shift := $(SHIFT_SDC)

# handoff_sdc_rules MODE
define handoff_sdc_rules
$(STAMPS)/views_$(1)_sdc.sum: FORCE $(RESULTS)/final.odb $(RESULTS)/final.spef
	@$$(STAMP) $$@ flow/handoff_sdc.tcl $(RESULTS)/final.odb $(RESULTS)/final.spef $(VIEW_MODE_SDC_$(1)) \
	    $(SDC_HELPER)/sdc.tcl $(TECH_LEF) $(KIT)/setRC.tcl $(VIEW_SETTINGS)

$(VIEWS)/$(DESIGN)_$(1).sdc: $(STAMPS)/views_$(1)_sdc.sum
	@mkdir -p $(VIEWS) $(LOGS)
	$$(VIEW_ENV) VIEW_MODE=$(1) VIEW_MODE_SDC=$(VIEW_MODE_SDC_$(1)) \
	    VIEW_ORIGIN="$$(call view_origin,flow/handoff_sdc.tcl $(VIEW_MODE_SDC_$(1)))" \
	    $$(PNR) -log $(LOGS)/views_$(1)_sdc.log flow/handoff_sdc.tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/views_$(1)_sdc.log; exit 1)
	@grep "^views:" $(LOGS)/views_$(1)_sdc.log
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc_rules,$(mode))))

# ======================================================================
# Checks
# ======================================================================

# Each mode is timed on the hand-off netlist and SPEF at SS twice, with
# the project's SDC and with the hand-off SDC, and the port slacks of the
# two are compared
VIEW_CHECK_SDC_project = $(VIEW_MODE_SDC_$(1))
VIEW_CHECK_SDC_handoff = $(VIEWS)/$(DESIGN)_$(1).sdc

# sdc_check_rules MODE KIND
define sdc_check_rules
$(VIEWS)/work/slack_$(1)_$(2).txt: $(VIEW_FILES) $(call VIEW_CHECK_SDC_$(2),$(1)) scripts/check_views.tcl
	@mkdir -p $$(@D)
	$$(VIEW_ENV) VIEW_CHECK_SDC=$(call VIEW_CHECK_SDC_$(2),$(1)) VIEW_CHECK_KIND=$(2) VIEW_CHECK_OUT=$$@ \
	    $$(PNR) -log $(VIEWS)/work/check_$(1)_$(2).txt scripts/check_views.tcl > /dev/null 2>&1 \
	    || (tail -30 $(VIEWS)/work/check_$(1)_$(2).txt; exit 1)
	@grep "^check-views:" $(VIEWS)/work/check_$(1)_$(2).txt | tail -1
endef

VIEW_SLACKS    := $(foreach mode,$(VIEW_MODES),$(foreach kind,project handoff,$(VIEWS)/work/slack_$(mode)_$(kind).txt))
$(foreach mode,$(VIEW_MODES),$(foreach kind,project handoff,$(eval $(call sdc_check_rules,$(mode),$(kind)))))

# The abstract and the models are read back by the layout tool, then
# compared with the DEF, the constraints' timing and each other
check-views: views $(VIEW_SLACKS)
	@$(VIEW_ENV) $(PNR) -log $(LOGS)/check_views.log scripts/check_views.tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/check_views.log; exit 1)
	@grep "^check-views:" $(LOGS)/check_views.log
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --design $(DESIGN) \
	    --def $(RESULTS)/final.def --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)
