# ----------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS          := $(RESULTS)/views
VIEW_CORNERS   := SS TT FF
VIEW_MODEL_SDC := $(VIEWS)/work/func.sdc
VIEW_FILES     := $(VIEWS)/$(DESIGN).lef \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
                  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
                  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

VIEW_INPUTS    := flow/views.tcl $(RESULTS)/final.odb $(TECH_LEF)
VIEW_SETTINGS  := --var "VT=$(BACKEND_VT_FLAVOURS)" \
                  --section flow/config.tcl:Design,Loading\ and\ saving \
                  --section flow/backend_config.tcl:Corners\ and\ modes,Views
VIEW_ENV        = VIEW_DIR=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC=$(VIEW_MODEL_SDC)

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
	$$(VIEW_ENV) VIEW_CORNER=$(1) $$(PNR) -log $(LOGS)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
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

$(VIEWS)/$(DESIGN)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# ======================================================================
# Checks
# ======================================================================

# The abstract and the models are read back by the layout tool, then
# compared with the DEF and with each other
check-views: views
	@$(VIEW_ENV) $(PNR) -log $(LOGS)/check_views.log scripts/check_views.tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/check_views.log; exit 1)
	@grep "^check-views:" $(LOGS)/check_views.log
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --design $(DESIGN) \
	    --def $(RESULTS)/final.def --corners $(VIEW_CORNERS)
