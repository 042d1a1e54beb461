# ----------------------------------------------------------------------
# Makefile
# Gatun-SAR build from RTL to placed layout
# ----------------------------------------------------------------------

# Levels: the released three-bank block, and the four-bank derivative that
# wraps it. Each builds in its own folder, one level a make call.
LEVELS       := gatun_sar gatun_sar_4bank
DESIGN       ?= gatun_sar
CORE_TOP     := gatun_sar
FLOW_VARIANT ?=

# Three banks bring the synthesized netlist nearest the planned 50,000
# cells: 66,900 cells at four banks, some 5,800 for each bank. The
# derivative's outline holds 52% of the L on its placed design.
# A make that calls another exports its own level's settings, so each
# level sets them outright; the command line still overrides them.
ifeq ($(DESIGN),gatun_sar_4bank)
NUM_BANKS    := 4
OUTLINE_W    := 349.92
CORE_PATH    := u_core.
TOP_FILES    := rtl/gatun_sar_4bank.sv
TOP_PARAMETERS :=
else
NUM_BANKS    := 3
OUTLINE_W    := 324
CORE_PATH    :=
TOP_FILES    :=
TOP_PARAMETERS := NUM_BANKS=$(NUM_BANKS)
endif

BUILD        := build
KIT          := $(BUILD)/kit
RESULTS      := $(BUILD)/$(DESIGN)$(if $(FLOW_VARIANT),_$(FLOW_VARIANT))
STAMPS       := $(RESULTS)/stamps
LOGS         := $(RESULTS)/logs
REPORTS      := $(RESULTS)/reports
EQ_DIR       := $(RESULTS)/equivalence

PLATFORM     := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM)/lib/NLDM

PNR_THREADS   ?= 8
SYNTH_THREADS ?= 4
CHECK_THREADS ?= 4
EQ_BUDGET     ?= 1200

PYTHON       := python3
comma        := ,
STAMP        := $(PYTHON) scripts/stamp.py

include tools/tools.mk
-include tools/backend_tools.mk

# ======================================================================
# Inputs
# ======================================================================

LEVEL_TOP_FILES := rtl/gatun_sar_4bank.sv
RTL_FILES    ?= rtl/sar_pkg.sv $(filter-out rtl/sar_pkg.sv $(LEVEL_TOP_FILES),$(sort $(wildcard rtl/*.sv))) \
                $(TOP_FILES)

FUNC_SDC     ?= constraints/func.sdc
SDC_HELPER   := /opt/signoff

VT_FLAVOURS  := LVT
LIB_FILES    := $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS       := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF     := $(KIT)/asap7_tech_m7.lef
CELL_LEFS    := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef

DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

export DESIGN NUM_BANKS OUTLINE_W CORE_PATH FUNC_SDC FLOW_HOME
export CLOCK_GATE_MACRO_SPLIT CLOCK_GATE_SPAN CLOCK_CLUSTER_SIZE
LEVEL_VARS   := --var OUTLINE_W=$(OUTLINE_W) --var CORE_PATH=$(CORE_PATH)
export BUILD_DIR    = $(RESULTS)
export KIT_DIR      = $(KIT)
export PLATFORM_DIR = $(PLATFORM)
export LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS PNR_THREADS

# ======================================================================
# Goals
# ======================================================================

.PHONY: all level signoff level-signoff check-release stack synth synth-units floorplan place ci ci-place check-placed check-floorplan \
        check-floorplan-bad check-banks lint equivalence early model bench clean FORCE

# Every level, then the released level's DEF against its release
all:
	@for level in $(LEVELS); do $(MAKE) level DESIGN=$$level || exit 1; done
	$(MAKE) check-release

level: place check-placed check-floorplan equivalence gds picture views check-views

stack: $(TECH_LEF)
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_6_scan_swap.odb
place: $(RESULTS)/placed.def

# ======================================================================
# Stack
# ======================================================================

KIT_SOURCES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
               $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/openRoad/make_tracks.tcl \
               $(PLATFORM)/KLayout/asap7.lyt

$(BUILD)/stamps/stack.sum: FORCE
	@$(STAMP) $@ scripts/derive_stack.py $(KIT_SOURCES)

$(TECH_LEF): $(BUILD)/stamps/stack.sum
	$(PYTHON) scripts/derive_stack.py --out $(KIT)

# ======================================================================
# Synthesis
# ======================================================================

$(STAMPS)/synth.sum: FORCE | $(TECH_LEF)
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(TECH_LEF) \
	    --var NUM_BANKS=$(NUM_BANKS) --var "VT=$(VT_FLAVOURS)" --var "DONT_USE=$(DONT_USE_CELLS)" \
	    $(LEVEL_VARS)

SYNTH_ENV = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FUNC_SDC) SDC_HELPER_DIR=$(SDC_HELPER) \
            RTL_FILES="$(RTL_FILES)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
            TOP_PARAMETERS="$(TOP_PARAMETERS)"

$(RESULTS)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(SYNTH_ENV) SYNTH_DIR=$(RESULTS)/synth SYNTH_NETLIST=$@ \
	    $(SYNTH) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" $(RESULTS)/synth/results.txt

# Cell counts by unit, from a build that keeps the module borders
synth-units: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(SYNTH_ENV) SYNTH_BY_UNIT=1 SYNTH_DIR=$(RESULTS)/synth_units SYNTH_NETLIST=$(RESULTS)/synth_units.v \
	    $(SYNTH) > $(LOGS)/synth_units.log 2>&1 || (tail -20 $(LOGS)/synth_units.log; exit 1)
	$(PYTHON) scripts/cell_counts.py $(RESULTS)/synth_units.v > $(REPORTS)/cell_counts.txt
	@cat $(REPORTS)/cell_counts.txt

# ======================================================================
# Layout stages
# ======================================================================

# stage NAME, SCRIPT, PREVIOUS CHECKPOINT, CONFIG SECTIONS, EXTRA INPUTS
define stage
$(STAMPS)/$(1).sum: FORCE $(3)
	@$$(STAMP) $$@ flow/$(2).tcl $(3) $(5) $(LEVEL_VARS) \
	    --section flow/config.tcl:Design,Tool\ hooks,$(4),Loading\ and\ saving

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS) $(REPORTS)
	$$(PNR) -log $(LOGS)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	    || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(RESULTS)/synth.v,Floorplan,$(TECH_LEF)))
$(eval $(call stage,2_2_macros,macros,$(RESULTS)/2_1_floorplan.odb,Floorplan$(comma)Macros$(comma)Pins,))
$(eval $(call stage,2_3_pins,pins,$(RESULTS)/2_2_macros.odb,Floorplan$(comma)Pins,))
$(eval $(call stage,2_4_taps,taps,$(RESULTS)/2_3_pins.odb,Taps,))
$(eval $(call stage,2_5_grid,grid,$(RESULTS)/2_4_taps.odb,Floorplan$(comma)Grid,))
$(eval $(call stage,2_6_scan_swap,scan_swap,$(RESULTS)/2_5_grid.odb,Scan,))
$(eval $(call stage,3_1_global_place,global_place,$(RESULTS)/2_6_scan_swap.odb,Placement,$(FUNC_SDC)))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(RESULTS)/3_1_global_place.odb,Scan,))
$(eval $(call stage,placed,detail_place,$(RESULTS)/3_2_scan_stitch.odb,Placement,$(FUNC_SDC) $(wildcard tools/hooks/*.tcl)))

# Clock tree, routing, GDS and ECO stages: 4_cts, 5_1_global_route,
# 5_2_route and final (.odb, .def, .gds)
-include flow/backend.mk

# Abstract, timing models by corner, netlist, parasitics and constraints
include flow/views.mk

$(RESULTS)/placed.def $(RESULTS)/placed.v: $(RESULTS)/placed.odb

# ======================================================================
# Checks
# ======================================================================

# Constraints that name nothing, unconstrained endpoints and unconnected
# supply pins stop the flow here
check-placed: $(RESULTS)/placed.def
	@! grep -E "$(PNR_SDC_MISSES)" $(LOGS)/3_1_global_place.log $(LOGS)/placed.log \
	    || (echo "check-placed: constraints above name nothing"; exit 1)
	@test ! -s $(REPORTS)/unconstrained.rpt \
	    || (cat $(REPORTS)/unconstrained.rpt; echo "check-placed: unconstrained endpoints"; exit 1)
	@test ! -s $(REPORTS)/unpowered.rpt \
	    || (head $(REPORTS)/unpowered.rpt; echo "check-placed: cells without supply"; exit 1)
	@echo "check-placed: constraints, endpoints and supplies clean"
	@cat $(REPORTS)/placed_slack.rpt $(REPORTS)/placed_tns.rpt
	@$(PYTHON) scripts/path_units.py $(REPORTS)/placed_worst.tsv --limit 100 --rows 12

check-floorplan: $(RESULTS)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.tcl \
	    --chains $(RESULTS)/scan_chains.txt --write-chains $(RESULTS)/scan_chains_placed.txt \
	    --report $(REPORTS)/floorplan_check.txt

# A bad floorplan must fail the check, each miss for its own reason
check-floorplan-bad:
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --config flow/config.tcl > $(BUILD)/floorplan_bad.txt \
	    || (cat $(BUILD)/floorplan_bad.txt; echo "check-floorplan-bad: the bad case passed"; exit 1)
	@grep -v "^#" tests/cases/floorplan_bad.expected | while read -r expected; do \
	    grep -qF "$$expected" $(BUILD)/floorplan_bad.txt \
	        || (cat $(BUILD)/floorplan_bad.txt; echo "check-floorplan-bad: missed '$$expected'"; exit 1) || exit 1; \
	done
	@echo "check-floorplan-bad: the bad case fails as expected"

# Floorplans at the smallest and largest bank counts
check-banks:
	@for banks in 3 6; do \
	    $(MAKE) floorplan NUM_BANKS=$$banks FLOW_VARIANT=banks$$banks || exit 1; \
	    $(PYTHON) scripts/check_floorplan.py --floorplan-only --config flow/config.tcl \
	        --def $(BUILD)/$(DESIGN)_banks$$banks/2_6_scan_swap.def \
	        --report $(BUILD)/$(DESIGN)_banks$$banks/reports/floorplan_check.txt || exit 1; \
	done

# Every bank count that the RTL accepts. Verilator stops on constant
# selects past an end, the synthesis reader on indexes that can pass one.
LINT_BANKS ?= 3 4 5 6

lint:
	@status=0; \
	for banks in $(LINT_BANKS); do \
	    verilator --lint-only --quiet --top-module $(CORE_TOP) -GNUM_BANKS=$$banks -y tb/models $(RTL_FILES) || status=1; \
	    $(INDEX_LINT) $(CORE_TOP) $$banks $(sort $(wildcard tb/models/*.v)) $(RTL_FILES) || status=1; \
	done; \
	verilator --lint-only --quiet --top-module gatun_sar_4bank -y tb/models $(RTL_FILES) $(LEVEL_TOP_FILES) || status=1; \
	exit $$status

# ======================================================================
# Equivalence
# ======================================================================

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down
equivalence: $(EQ_DIR)/passed

$(STAMPS)/equivalence.sum: FORCE $(RESULTS)/placed.v
	@$(STAMP) $@ $(RTL_FILES) $(RESULTS)/placed.v $(RESULTS)/synth/stages/hints.lec \
	    $(EQ_TEMPLATE) scripts/drop_ports.py --var NUM_BANKS=$(NUM_BANKS)

$(EQ_DIR)/passed: $(STAMPS)/equivalence.sum
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(SYNTH_REF) -o $(EQ_DIR)/ref/reference.v $(RTL_FILES) > $(LOGS)/reference.log 2>&1 \
	    || (tail -20 $(LOGS)/reference.log; exit 1)
	$(PYTHON) scripts/drop_ports.py $(RESULTS)/placed.v $(EQ_DIR)/net/netlist.v \
	    --top $(DESIGN) --port scan_out
	cp -r $(RESULTS)/synth/stages $(EQ_DIR)/stages
	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@LIBS@|$(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),'$(lib)',)|" \
	    -e 's|,]|]|' -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	    $(EQ_TEMPLATE) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV_CHECK) job.yaml > run.log 2>&1 \
	    || (tail -30 run.log; exit 1)
	@tail -3 $(EQ_DIR)/run.log
	touch $@

# ======================================================================
# Sign-off and continuous integration
# ======================================================================

early: $(RESULTS)/placed.def
	signoff run signoff/$(DESIGN).toml --early $<

ci-place: check-placed check-floorplan check-floorplan-bad equivalence early

ci:
	bash scripts/ci_steps.sh

model:
	$(MAKE) -C protocol

bench: stack
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/bench

# ======================================================================
# Whole sign-off
# ======================================================================

# The command's verdict and the project's own checks both decide; each runs
# to its end so that every miss is listed. A whole run takes about 40 GB at
# three jobs.
SIGNOFF_JOBS  ?= 3
SIGNOFF_FLAGS ?= --record

# Both levels, one after the other since each run takes most of the memory
signoff:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) level-signoff DESIGN=$$level || status=1; done; \
	$(MAKE) check-release || status=1; \
	exit $$status

level-signoff: gds picture
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	verdict=$$?; \
	RESULTS=$(RESULTS) TECH_LEF=$(TECH_LEF) NUM_BANKS=$(NUM_BANKS) bash scripts/own_checks.sh; \
	own=$$?; \
	test $$verdict -eq 0 -a $$own -eq 0

# The released gatun_sar stands as built: its rebuilt final DEF must equal
# the release's byte for byte, or the change is a new release of its own
RELEASE_SUM := signoff/gatun_sar.release.sha256

check-release:
	$(MAKE) gds DESIGN=gatun_sar
	$(PYTHON) scripts/check_release_def.py --def $(BUILD)/gatun_sar/final.def --sum $(RELEASE_SUM)

clean:
	rm -rf $(RESULTS) $(KIT) $(BUILD)/stamps

FORCE:
