# ==============================================================================
# Makefile : orc_cache flow stages, checks and sign-off runs
# ==============================================================================

BLOCK      ?= orc_cache
THREADS    ?= 4
SLOTS      ?= 8
RTL_DIR    ?= rtl
BUILD      := build/$(BLOCK)
export BLOCK THREADS SLOTS RTL_DIR

PYTHON_EXE ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
SIGNOFF    ?= signoff
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all flow synth floorplan pdn global_place place ci ci-signoff ci-place ci-floorplan ci-early \
        check-floorplan slvt-share picture early clean-flow FORCE

all: flow

-include tb/tb.mk
-include model/model.mk

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes: each stamp holds their hash
SETTINGS  = BLOCK=$(BLOCK) THREADS=$(THREADS) SLOTS=$(SLOTS)
COMMON    = flow/setup.tcl flow/$(BLOCK)/setup.tcl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES = constraints/func.sdc constraints/shift.sdc

SYNTH_INPUTS        = $(COMMON) flow/synth.tcl flow/abc.script flow/$(BLOCK)/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS    = $(COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tcl $(SDC_FILES) $(BUILD)/1_synth.v
PDN_INPUTS          = $(COMMON) flow/pdn.tcl flow/$(BLOCK)/pdn.tcl $(SDC_FILES) $(BUILD)/2_floorplan.odb
GLOBAL_PLACE_INPUTS = $(COMMON) flow/global_place.tcl flow/$(BLOCK)/place.tcl flow/$(BLOCK)/pins.tcl $(SDC_FILES) $(BUILD)/2_pdn.odb
PLACE_INPUTS        = $(COMMON) flow/place.tcl flow/$(BLOCK)/place.tcl flow/slvt_share.tcl $(SDC_FILES) $(BUILD)/3_global_place.odb

$(BUILD)/stamps/%: FORCE
	@flow/stamp.sh $@ "$(SETTINGS)" $($(call upper,$*)_INPUTS)

upper = $(shell echo $(1) | tr a-z A-Z)

FORCE:

$(BUILD)/stamps/pdn:          $(BUILD)/2_floorplan.odb
$(BUILD)/stamps/floorplan:    $(BUILD)/1_synth.v
$(BUILD)/stamps/global_place: $(BUILD)/2_pdn.odb
$(BUILD)/stamps/place:        $(BUILD)/3_global_place.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage logs to logs/, records its runtime and stops the build on an error
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; echo "stage $(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/reports/runtime_$(1).txt
endef

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(BUILD)/2_pdn.odb: $(BUILD)/stamps/pdn
	$(call run_stage,2_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(BUILD)/3_global_place.odb: $(BUILD)/stamps/global_place
	$(call run_stage,3_global_place,$(OPENROAD_RUN) flow/global_place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run_stage,3_place,$(OPENROAD_RUN) flow/place.tcl)

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/2_pdn.odb
global_place: $(BUILD)/3_global_place.odb
place:        $(BUILD)/3_place.odb
flow:         place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The stages stop on an unconstrained endpoint, an SDC object that matches
# nothing, an illegal macro or an unconnected supply
ci-place: $(BUILD)/3_global_place.odb

ci-floorplan: $(BUILD)/3_global_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

ci-early: $(BUILD)/3_global_place.odb
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $<

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $<

slvt-share: $(BUILD)/3_place.odb
	SLVT_INPUT=$< $(OPENROAD_RUN) flow/slvt_share.tcl

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/3_place.boxes $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/logs/picture.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/3_place.boxes $@

# Bench, its design rules and the mutants, on the RTL alone
ci-signoff:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci

# Other fragments add their own checks to CI_TARGETS
CI_TARGETS += ci-signoff ci-place ci-floorplan ci-early
ci: $(CI_TARGETS)

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.png \
	       $(BUILD)/*.boxes $(BUILD)/abc.constr
