# ==============================================================================
# views.mk : hand-off views of the frozen and ECO blocks
# ==============================================================================

.PHONY: views views-frozen views-eco view-files

# The ECO block is extracted with the kit update's rules, which raise wire
# capacitance on M1 to M7
KIT_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_DB    ?= build/$(BLOCK)_eco/6_final.odb
ECO_RULES ?= build/kit_update/rcx_patterns.rules

# The kit update writes its rules beside its Liberty list
ifdef KIT_DIR
$(KIT_DIR)/rcx_patterns.rules: $(KIT_DIR)/libs.txt
endif

# Views of one database, which views-frozen and views-eco choose. The views
# follow the database's content by a stamp and never build it: a database is
# made by the flow or the ECO with the thread count of its own run, and a
# rule on it here would run the flow again at another count.
VIEW_DB    ?= $(BUILD)/6_final.odb
VIEW_DIR   ?= $(dir $(VIEW_DB))views
VIEW_RULES ?= $(KIT_RULES)
VIEW_GDS   ?= $(VIEW_DB:.odb=.gds)

VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift
VIEW_SCRIPTS = flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/route.tcl flow/views.tcl
VIEW_RUN     = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) VIEW_RULES=$(VIEW_RULES) $(OPENROAD_RUN) flow/views.tcl

STA ?= sta
MODEL_SCRIPTS = flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/timing_model.tcl
MODEL_RUN     = VIEW_DIR=$(VIEW_DIR) $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/timing_model.tcl

VIEW_FILES = $(VIEW_DIR)/$(BLOCK).gds $(VIEW_DIR)/$(BLOCK).lef $(VIEW_DIR)/$(BLOCK).v $(VIEW_DIR)/$(BLOCK)_physical.v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(BLOCK)_$(corner).spef $(VIEW_DIR)/$(BLOCK)_$(corner)_min.lib $(VIEW_DIR)/$(BLOCK)_$(corner)_max.lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(BLOCK)_$(mode).sdc)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Hand-off of a signed-off build: the views of the six databases, then the
# accuracy of their Liberty models, in one command. It builds no
# database and stops at the first failure.
.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory model-accuracy
	@$(MAKE) --no-print-directory model-accuracy-eco
	@$(MAKE) --no-print-directory model-accuracy-eco2
	@$(MAKE) --no-print-directory model-accuracy-s6
	@$(MAKE) --no-print-directory model-accuracy-s6e
	@$(MAKE) --no-print-directory model-accuracy-s6-1ghz

# The frozen block first, so that two sessions never build its database at once
views:
	@$(MAKE) --no-print-directory views-frozen
	@$(MAKE) --no-print-directory views-eco
	@$(MAKE) --no-print-directory views-eco2
	@$(MAKE) --no-print-directory views-s6
	@$(MAKE) --no-print-directory views-s6e
	@$(MAKE) --no-print-directory views-s6-1ghz

views-frozen:
	@$(MAKE) --no-print-directory view-files VIEW_DB=$(BUILD)/6_final.odb VIEW_RULES=$(KIT_RULES)

views-eco:
	@$(MAKE) --no-print-directory view-files VIEW_DB=$(ECO_DB) VIEW_RULES=$(ECO_RULES)

view-files: $(VIEW_FILES)

# The stamp holds the content of the database, its GDS, the extraction rules
# and the scripts that write the views, so that a view is written again when
# any of them changes and never from a script's date alone
$(VIEW_DIR)/stamps/database: FORCE
	@test -f $(VIEW_DB) || { echo "views: no $(VIEW_DB); build it first (make signoff)"; exit 1; }
	@flow/stamp.sh $@ "" $(VIEW_DB) $(VIEW_GDS) $(VIEW_RULES) $(VIEW_SCRIPTS) $(MODEL_SCRIPTS) $(BLOCK_INPUTS)

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Each step logs to logs/ beside the views, records its runtime and stops the
# build on an error
define run_view
	@mkdir -p $(VIEW_DIR)/logs
	@echo "view $(1) of $(VIEW_DB)"
	@start=$$(date +%s); \
	$(2) > $(VIEW_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(VIEW_DIR)/logs/$(1).log; echo "view $(1) failed, see $(VIEW_DIR)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(VIEW_DIR)/logs/runtime_$(1).txt
endef

$(VIEW_DIR)/$(BLOCK).gds: $(VIEW_DIR)/stamps/database
	$(call run_view,gds,{ cp $(VIEW_GDS) $@.tmp && mv $@.tmp $@; })

$(VIEW_DIR)/$(BLOCK).lef: $(VIEW_DIR)/stamps/database
	$(call run_view,lef,VIEW_STEP=lef $(VIEW_RUN))

$(VIEW_DIR)/$(BLOCK).v $(VIEW_DIR)/$(BLOCK)_physical.v &: $(VIEW_DIR)/stamps/database
	$(call run_view,netlist,VIEW_STEP=netlist $(VIEW_RUN))

$(VIEW_DIR)/$(BLOCK)_%.spef: $(VIEW_DIR)/stamps/database
	$(call run_view,spef_$*,VIEW_STEP=spef VIEW_CORNER=$* $(VIEW_RUN))

# The min and max Liberty models of a corner come from one OpenSTA session on
# the view files (flow/timing_model.tcl)
$(VIEW_DIR)/$(BLOCK)_%_min.lib $(VIEW_DIR)/$(BLOCK)_%_max.lib: $(VIEW_DIR)/$(BLOCK)_%.spef $(VIEW_DIR)/$(BLOCK).v \
        $(VIEW_DIR)/$(BLOCK).lef $(VIEW_DIR)/$(BLOCK)_func.sdc
	$(call run_view,lib_$*,VIEW_CORNER=$* $(MODEL_RUN))

$(VIEW_DIR)/$(BLOCK)_%.sdc: $(VIEW_DIR)/stamps/database constraints/%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(BLOCK)_$(corner).spef)
	$(call run_view,sdc_$*,VIEW_STEP=sdc VIEW_MODE=$* $(VIEW_RUN))

# ------------------------------------------------------------------------------
# Model accuracy
# ------------------------------------------------------------------------------

# The Liberty models are timed in a wrapper against the block's netlist and
# SPEF from view files already built. These targets never build a view, and a
# missing file stops the first session. Each session holds one corner, like
# the session that wrote the model.
.PHONY: model-accuracy model-accuracy-eco model-accuracy-files

ACCURACY_STEPS = $(foreach corner,$(VIEW_CORNERS),block_$(corner) model_$(corner))
ACCURACY_RUN   = VIEW_DIR=$(VIEW_DIR) ACCURACY_PORTS="$(ACCURACY_PORTS)" $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/model_accuracy.tcl

model-accuracy:
	@$(MAKE) --no-print-directory model-accuracy-files VIEW_DB=$(BUILD)/6_final.odb

model-accuracy-eco:
	@$(MAKE) --no-print-directory model-accuracy-files VIEW_DB=$(ECO_DB)

model-accuracy-files: $(foreach step,$(ACCURACY_STEPS),$(VIEW_DIR)/logs/accuracy_$(step).txt)
	$(call run_view,accuracy_report,ACCURACY_STEP=report $(ACCURACY_RUN))
	@echo "model accuracy: $(VIEW_DIR)/model_accuracy.txt"

$(VIEW_DIR)/logs/accuracy_%.txt: FORCE
	$(call run_view,accuracy_$*,ACCURACY_STEP=$* $(ACCURACY_RUN))

# Path reports of the ports in PORTS at CORNER, block and model side by side
# in logs/accuracy_paths_block_CORNER.txt and logs/accuracy_paths_model_CORNER.txt
.PHONY: model-paths model-paths-eco model-paths-files
PORTS  ?= post_valid post_ready rst_n
CORNER ?= ss

model-paths:
	@$(MAKE) --no-print-directory model-paths-files VIEW_DB=$(BUILD)/6_final.odb

model-paths-eco:
	@$(MAKE) --no-print-directory model-paths-files VIEW_DB=$(ECO_DB)

model-paths-files:
	@$(MAKE) --no-print-directory $(VIEW_DIR)/logs/accuracy_paths_block_$(CORNER).txt \
	    $(VIEW_DIR)/logs/accuracy_paths_model_$(CORNER).txt ACCURACY_PORTS="$(PORTS)"
