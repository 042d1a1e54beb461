# ----------------------------------------------------------------------
# backend.mk
# Clock tree, routing, GDS, picture and ECO stages
# ----------------------------------------------------------------------

SHIFT_SDC           ?= constraints/shift.sdc
BACKEND_VT_FLAVOURS ?= LVT SLVT
GDS_ALLOW_EMPTY     ?= fake.*
ECO_RESULTS         := $(RESULTS)_eco
ECO_SPEF            ?=

export SHIFT_SDC BACKEND_VT_FLAVOURS ECO_SPEF

vt_tag           = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
BACKEND_LEFS    := $(TECH_LEF) \
                   $(foreach vt,$(BACKEND_VT_FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
BACKEND_GDS     := $(foreach vt,$(BACKEND_VT_FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Inputs that every back-end stage reads
BACKEND_INPUTS  := $(FUNC_SDC) $(SHIFT_SDC) $(TECH_LEF) \
                   $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(wildcard tools/hooks/*.tcl)
BACKEND_VARS    := --var "VT=$(BACKEND_VT_FLAVOURS)" --var "DONT_USE=$(DONT_USE_CELLS)" $(LEVEL_VARS) \
                   $(foreach name,CLOCK_GATE_MACRO_SPLIT CLOCK_GATE_SPAN CLOCK_CLUSTER_SIZE, \
                       $(if $($(name)),--var $(name)=$($(name))))
BACKEND_COMMON  := Corners\ and\ modes,Timing\ and\ checks

PICTURE_DOC     := doc/$(if $(filter gatun_sar_4bank,$(DESIGN)),layout_4bank,layout).png

.PHONY: cts groute droute finish gds picture eco

cts:     $(RESULTS)/4_cts.odb
groute:  $(RESULTS)/5_1_global_route.odb
droute:  $(RESULTS)/5_2_route.odb
finish:  $(RESULTS)/final.odb
gds:     $(RESULTS)/final.gds
picture: $(RESULTS)/layout.png $(if $(FLOW_VARIANT),,$(PICTURE_DOC))
eco:     $(ECO_RESULTS)/final.gds

# ======================================================================
# Layout stages
# ======================================================================

# backend_stage NAME, SCRIPT, PREVIOUS CHECKPOINT, SETTINGS SECTIONS
define backend_stage
$(STAMPS)/$(1).sum: FORCE $(3)
	@$$(STAMP) $$@ flow/$(2).tcl $(3) $(BACKEND_INPUTS) $(BACKEND_VARS) \
	    --section flow/config.tcl:Design,Tool\ hooks,Scan,Placement,Loading\ and\ saving \
	    --section flow/backend_config.tcl:$(BACKEND_COMMON),$(4)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS) $(REPORTS)
	$$(PNR) -log $(LOGS)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call backend_stage,4_cts,cts,$(RESULTS)/placed.odb,Clock\ tree$(comma)Repair))
$(eval $(call backend_stage,5_1_global_route,global_route,$(RESULTS)/4_cts.odb,Repair$(comma)Routing))
$(eval $(call backend_stage,5_2_route,detail_route,$(RESULTS)/5_1_global_route.odb,Repair$(comma)Routing))
$(eval $(call backend_stage,final,finish,$(RESULTS)/5_2_route.odb,Routing$(comma)Finish))

$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef: $(RESULTS)/final.odb

# ======================================================================
# GDS
# ======================================================================

# stream_rules RESULTS FOLDER
define stream_rules
$(1)/stamps/gds.sum: FORCE $(1)/final.def
	@$$(STAMP) $$@ scripts/stream_gds.py $(1)/final.def $(KIT)/asap7.lyt $(BACKEND_LEFS) \
	    $(BACKEND_GDS) --var "ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"

$(1)/final.gds: $(1)/stamps/gds.sum
	$$(STREAM) --def $(1)/final.def --tech $(KIT)/asap7.lyt --top $(DESIGN) \
	    --lef $(BACKEND_LEFS) --gds $(BACKEND_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $$@ > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; exit 1)
	@tail -3 $(1)/logs/gds.log
endef

$(eval $(call stream_rules,$(RESULTS)))

# ======================================================================
# Picture
# ======================================================================

PICTURE_WIDTH   ?= 1000

$(STAMPS)/picture.sum: FORCE $(RESULTS)/final.def
	@$(STAMP) $@ scripts/layout_picture.py scripts/def_reader.py scripts/unit_names.py $(RESULTS)/final.def \
	    $(BACKEND_LEFS) --var PICTURE_WIDTH=$(PICTURE_WIDTH)

$(RESULTS)/layout.png: $(STAMPS)/picture.sum
	$(PYTHON) scripts/layout_picture.py --def $(RESULTS)/final.def --lef $(BACKEND_LEFS) \
	    --width $(PICTURE_WIDTH) --core-path '$(CORE_PATH)' --out $@ > $(LOGS)/picture.log 2>&1 \
	    || (tail -20 $(LOGS)/picture.log; exit 1)
	@cat $(LOGS)/picture.log

# The picture of each level's main build is committed with the documents
$(PICTURE_DOC): $(RESULTS)/layout.png
	cp $< $@

# ======================================================================
# ECO
# ======================================================================

# The ECO edits a copy of the routed database in a folder of its own, so
# that the frozen flow still rebuilds its own
$(ECO_RESULTS)/stamps/eco.sum: FORCE $(RESULTS)/final.odb
	@$(STAMP) $@ flow/eco.tcl $(RESULTS)/final.odb $(BACKEND_INPUTS) $(if $(ECO_SPEF),$(ECO_SPEF)) \
	    $(BACKEND_VARS) \
	    --section flow/config.tcl:Design,Tool\ hooks,Scan,Placement,Loading\ and\ saving \
	    --section flow/backend_config.tcl:$(BACKEND_COMMON),Routing,Finish,ECO

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/stamps/eco.sum
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	BUILD_DIR=$(ECO_RESULTS) ECO_SOURCE_DIR=$(RESULTS) \
	    $(PNR) -log $(ECO_RESULTS)/logs/eco.log flow/eco.tcl > /dev/null 2>&1 \
	    || (tail -30 $(ECO_RESULTS)/logs/eco.log; exit 1)

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef: $(ECO_RESULTS)/final.odb

$(eval $(call stream_rules,$(ECO_RESULTS)))
