# ==============================================================================
# Makefile : orc_cache flow stages, checks and sign-off runs
# ==============================================================================

BLOCK      ?= orc_cache
DESIGN_TOP ?= $(BLOCK)
THREADS    ?= 4
SLOTS      ?= 8
RTL_DIR    ?= rtl
BUILD      := build/$(BLOCK)
export BLOCK THREADS SLOTS RTL_DIR

# Detailed routing and the sign-off run take more cores than the other stages
ROUTE_THREADS ?= 8
SIGNOFF_JOBS  ?= 6
export ROUTE_THREADS

PYTHON_EXE ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
SIGNOFF    ?= signoff
VERILATOR  ?= verilator
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Own checks and their freshness checks
.PHONY: final-fresh

.PHONY: all flow synth floorplan pdn global_place place scan cts global_route route repair final gds signoff signoff-frozen release release-frozen release-eco \
        scan-shift own-checks routed-picture final-files final-floorplan final-slvt-share ci ci-signoff ci-place ci-floorplan ci-early check-floorplan slvt-share picture early \
        clean-flow FORCE

all: flow

-include tb/tb.mk
-include model/model.mk
-include tb/xcheck.mk
-include tb/proofs.mk
-include eco/kit.mk
-include eco/eco.mk
-include eco/eco2/eco2.mk
-include flow/views.mk
-include s6/s6.mk
-include s6/bench.mk
-include eco/s6_eco/s6_eco.mk
-include eco/s6_eco/bench.mk
-include s6_1ghz/s6_1ghz.mk

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes: each stamp holds their hash
SETTINGS  = BLOCK=$(BLOCK) THREADS=$(THREADS) SLOTS=$(SLOTS)
# A derivative adds the settings and views that its own settings read
COMMON    = flow/setup.tcl flow/$(BLOCK)/setup.tcl $(BLOCK_INPUTS)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
# The stages read the functional constraints alone; shift mode is sign-off's
SDC_FILES = constraints/func.sdc

SYNTH_INPUTS        = $(COMMON) flow/synth.tcl flow/abc.script flow/$(BLOCK)/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS    = $(COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pins.tcl $(SDC_FILES) $(BUILD)/1_synth.v
PDN_INPUTS          = $(COMMON) flow/pdn.tcl flow/$(BLOCK)/pdn.tcl $(SDC_FILES) $(BUILD)/2_floorplan.odb
GLOBAL_PLACE_INPUTS = $(COMMON) flow/global_place.tcl flow/$(BLOCK)/place.tcl flow/$(BLOCK)/pins.tcl $(wildcard flow/$(BLOCK)/spares.tcl) \
                      $(SDC_FILES) $(BUILD)/2_pdn.odb
PLACE_INPUTS        = $(COMMON) flow/place.tcl flow/$(BLOCK)/place.tcl flow/slvt_share.tcl $(SDC_FILES) $(BUILD)/3_global_place.odb
SCAN_INPUTS         = $(COMMON) flow/scan_stitch.tcl flow/$(BLOCK)/scan.tcl flow/$(BLOCK)/place.tcl $(SDC_FILES) $(BUILD)/3_place.odb
CTS_INPUTS          = $(COMMON) flow/cts.tcl flow/corner_report.tcl flow/scan_order.tcl flow/$(BLOCK)/cts.tcl flow/$(BLOCK)/scan.tcl \
                      flow/$(BLOCK)/place.tcl $(SDC_FILES) \
                      $(BUILD)/4_1_scan.odb
GLOBAL_ROUTE_INPUTS = $(COMMON) flow/global_route.tcl flow/corner_report.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/cts.tcl \
                      flow/$(BLOCK)/place.tcl $(SDC_FILES) $(BUILD)/4_2_cts.odb
ROUTE_INPUTS        = $(COMMON) flow/route.tcl flow/$(BLOCK)/route.tcl $(BUILD)/5_1_global_route.odb
REPAIR_INPUTS       = $(COMMON) flow/route_repair.tcl flow/route_repair_save.tcl flow/corner_report.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/place.tcl \
                      $(SDC_FILES) $(BUILD)/5_2_route.odb
FINAL_INPUTS        = $(COMMON) flow/final.tcl flow/corner_report.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/place.tcl \
                      $(SDC_FILES) $(BUILD)/5_3_repair.odb

$(BUILD)/stamps/%: FORCE
	@flow/stamp.sh $@ "$(SETTINGS)" $($(call upper,$*)_INPUTS)

upper = $(shell echo $(1) | tr a-z A-Z)

FORCE:

$(BUILD)/stamps/pdn:          $(BUILD)/2_floorplan.odb
$(BUILD)/stamps/floorplan:    $(BUILD)/1_synth.v
$(BUILD)/stamps/global_place: $(BUILD)/2_pdn.odb
$(BUILD)/stamps/place:        $(BUILD)/3_global_place.odb
$(BUILD)/stamps/scan:         $(BUILD)/3_place.odb
$(BUILD)/stamps/cts:          $(BUILD)/4_1_scan.odb
$(BUILD)/stamps/global_route: $(BUILD)/4_2_cts.odb
$(BUILD)/stamps/route:        $(BUILD)/5_1_global_route.odb
$(BUILD)/stamps/repair:       $(BUILD)/5_2_route.odb
$(BUILD)/stamps/final:        $(BUILD)/5_3_repair.odb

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

$(BUILD)/4_1_scan.odb: $(BUILD)/stamps/scan
	$(call run_stage,4_1_scan,$(OPENROAD_RUN) flow/scan_stitch.tcl)

$(BUILD)/4_2_cts.odb: $(BUILD)/stamps/cts
	$(call run_stage,4_2_cts,$(OPENROAD_RUN) flow/cts.tcl)

$(BUILD)/5_1_global_route.odb: $(BUILD)/stamps/global_route
	$(call run_stage,5_1_global_route,$(OPENROAD_RUN) flow/global_route.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route
	$(call run_stage,5_2_route,$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route.tcl)

$(BUILD)/5_3_repair.odb: $(BUILD)/stamps/repair
	@rm -f $(BUILD)/reports/5_3_repair_swaps.txt
	$(call run_stage,5_3_repair,$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/route_repair.tcl)
	@if [ -f $(BUILD)/reports/5_3_repair_swaps.txt ]; then \
	  $(OPENROAD_RUN) flow/route_repair_save.tcl > $(BUILD)/logs/5_3_repair_save.log 2>&1 || { tail -n 20 $(BUILD)/logs/5_3_repair_save.log; exit 1; }; fi

# The final stage also writes the DEF, netlist and SPEF beside the database
$(BUILD)/6_final.odb: $(BUILD)/stamps/final
	$(call run_stage,6_final,$(OPENROAD_RUN) flow/final.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@.tmp $(DESIGN_TOP) && mv $@.tmp $@)

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/2_pdn.odb
global_place: $(BUILD)/3_global_place.odb
place:        $(BUILD)/3_place.odb
scan:         $(BUILD)/4_1_scan.odb
cts:          $(BUILD)/4_2_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route:        $(BUILD)/5_2_route.odb
repair:       $(BUILD)/5_3_repair.odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds
flow:         gds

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

# The routed block as drawn from its GDS, for the README
routed-picture: final-files
	$(PYTHON_EXE) flow/routed_picture.py $(BUILD)/6_final.gds $(BUILD)/6_final.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/3_place.boxes $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/logs/picture.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/3_place.boxes $@

# Own checks read the final database and netlist as they stand and never
# remake the flow, so that they can run with another thread count. Before
# they read it, each stage's stamp is checked against its inputs' content
# under the settings that the stage ran with (flow/stamp.sh --check): a
# missing or stale file stops the check with a line that names it, and
# starts nothing.
FLOW_PRODUCTS = synth:1_synth.v floorplan:2_floorplan.odb pdn:2_pdn.odb global_place:3_global_place.odb \
                place:3_place.odb scan:4_1_scan.odb cts:4_2_cts.odb global_route:5_1_global_route.odb \
                route:5_2_route.odb repair:5_3_repair.odb final:6_final.odb
FINAL_FILES   = $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/reports/4_2_scan_chains.txt

# $(call fresh_lines,DIR,SETTINGS,STAGE:PRODUCT ...): one check a stage, each
# stage's inputs in the variable STAGE_INPUTS; the shell's status is 1 if any fails
fresh_stage = $(firstword $(subst :, ,$(1)))
fresh_lines = $(foreach entry,$(3),flow/stamp.sh --check $(1)/stamps/$(call fresh_stage,$(entry)) \
                $(1)/$(lastword $(subst :, ,$(entry))) "$(2)" $($(call upper,$(call fresh_stage,$(entry)))_INPUTS) || status=1;)

final-fresh:
	@status=0; $(call fresh_lines,$(BUILD),$(SETTINGS),$(FLOW_PRODUCTS)) \
	for file in $(FINAL_FILES); do [ -f $$file ] || { echo "stale: $$file (missing)"; status=1; }; done; \
	[ $$status -eq 0 ] || echo "own checks of $(BLOCK): the build is missing or stale, nothing was started; run make flow"; \
	exit $$status

final-files: final-fresh

# A random pattern through every chain of the final netlist in shift mode,
# each chain's latency the length that the stitching reported
SCAN_DIR := $(BUILD)/scan_shift

scan-shift: final-files scripts/scan_cells.tcl scripts/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	SCAN_CELLS=$(SCAN_DIR)/cells.v $(YOSYS) -q -c scripts/scan_cells.tcl > $(SCAN_DIR)/cells.log 2>&1
	$(VERILATOR) --binary --timing -j $(THREADS) --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
	    -Mdir $(SCAN_DIR)/obj $(SCAN_DIR)/cells.v $(BUILD)/6_final.v $(sort $(wildcard tb/models/*.v)) \
	    scripts/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 || { tail -n 20 $(SCAN_DIR)/build.log; exit 1; }
	$(SCAN_DIR)/obj/Vscan_shift_tb $$(awk 'NR > 1 { printf "+length%s=%s ", $$1, $$3 }' $(BUILD)/reports/4_2_scan_chains.txt) \
	    | tee $(SCAN_DIR)/run.log
	@grep -q "SCAN SHIFT PASSED" $(SCAN_DIR)/run.log

# Own checks on the final database and netlist. A failing one whose name
# stands as a key in signoff/pending is open and does not stop the target.
final-floorplan: final-files
	CHECK_DB=$(BUILD)/6_final.odb CHECK_CHAINS=1 $(OPENROAD_RUN) scripts/check_floorplan.tcl

final-slvt-share: final-files
	SLVT_INPUT=$(BUILD)/6_final.odb $(OPENROAD_RUN) flow/slvt_share.tcl

# The shift-mode timing report from scan_en at every corner, on the level's
# final database: it fails where no path from scan_en is timed
# (scripts/scan_enable_timing.py). $(call scan_enable_check,LEVEL)
scan_enable_check = $(PYTHON_EXE) scripts/scan_enable_timing.py signoff/$(1).toml build/$(1)/scan_enable --threads 2

scan-enable: final-files
	$(call scan_enable_check,$(BLOCK))

OWN_CHECKS = final-floorplan:floorplan final-slvt-share:slvt_share scan-shift:scan_shift xcheck:xcheck latency:latency \
             scan-enable:scan_enable

own-checks: final-fresh
	@status=0; \
	for entry in $(OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "own check $$key: pass"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$key: FAIL, open in signoff/pending"; \
	  else echo "own check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

# The whole flow from a clean checkout to GDS, the own checks, then the
# sign-off command in both modes, recorded in runs/signoff.csv
# (Make runs a recipe line that calls make even under -n, so the sign-off
# command has a line of its own and the own checks' status goes by a file.)
signoff-frozen: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD); if $(MAKE) --no-print-directory own-checks; then s=0; else s=1; fi; echo $$s > $(BUILD)/own_checks.status
	@status=$$(cat $(BUILD)/own_checks.status); \
	$(SIGNOFF) run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# The kit update's views and the patched sources that the derivative's levels
# share are made first. Then the six-slot derivative (s6/s6.mk) and its
# metal-only ECO (eco/s6_eco/s6_eco.mk), and the 1 GHz grade
# (s6_1ghz/s6_1ghz.mk), which is laid out from its own synthesis, run beside
# the rest from the start. The
# frozen block, then the kit update's ECO on its final database (eco/eco.mk),
# each signed off against its own configuration. Once the frozen GDS is
# written, its own checks and sign-off run beside the ECO's stages, which
# start from the same final database; the ECO's sign-off follows. The ECO
# runs even when the frozen block's sign-off fails, and the target fails if
# either does. SIGNOFF_JOBS plus ROUTE_THREADS should not exceed the cores.
#
# Each chain builds at the thread counts of the runs that released its levels,
# whatever THREADS and ROUTE_THREADS the command gives, since placement and
# routing results depend on them: 6 and 10 for the frozen block, the kit update
# and release 1.1, 4 and 8 for the derivative, its ECO and the grade (whose
# databases are the same bytes at 4 and at 6 threads).
FROZEN_THREADS     = THREADS=6 ROUTE_THREADS=10
DERIVATIVE_THREADS = THREADS=4 ROUTE_THREADS=8

signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(DERIVATIVE_THREADS) $(KIT_DIR)/libs.txt $(S6G_SRC)/patched || exit 1; \
	{ d=0; $(MAKE) --no-print-directory $(DERIVATIVE_THREADS) signoff-s6 || d=1; \
	  $(MAKE) --no-print-directory $(DERIVATIVE_THREADS) signoff-s6e || d=1; exit $$d; } & derivative=$$!; \
	$(MAKE) --no-print-directory $(DERIVATIVE_THREADS) signoff-s6-1ghz & grade=$$!; \
	if $(MAKE) --no-print-directory $(FROZEN_THREADS) $(BUILD)/6_final.gds; then \
	  $(MAKE) --no-print-directory $(FROZEN_THREADS) signoff-frozen & frozen=$$!; \
	  $(MAKE) --no-print-directory $(FROZEN_THREADS) eco || status=1; \
	  wait $$frozen || status=1; \
	  $(MAKE) --no-print-directory $(FROZEN_THREADS) eco2 & functional=$$!; \
	  $(MAKE) --no-print-directory $(FROZEN_THREADS) signoff-eco || status=1; \
	  wait $$functional || status=1; \
	  $(MAKE) --no-print-directory $(FROZEN_THREADS) signoff-eco2 || status=1; \
	else status=1; fi; \
	wait $$derivative || status=1; \
	wait $$grade || status=1; \
	exit $$status

# The release bars of the sign-off command on every configuration, each into
# a folder of its own. Each needs the record of its configuration's last
# signoff run --record (make signoff), and reads the built databases as they
# are: it builds nothing.
release: release-frozen release-eco release-eco2 release-s6 release-s6e release-s6-1ghz

release-frozen:
	$(SIGNOFF) run signoff/$(BLOCK).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release

release-eco:
	$(SIGNOFF) run signoff/$(BLOCK)_eco.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_eco

# Bench, its design rules, coverage and the mutants, on the RTL alone
ci-signoff:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

# Other fragments add their own checks to CI_TARGETS
CI_TARGETS += ci-signoff ci-place ci-floorplan ci-early
ci: $(CI_TARGETS)

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.png \
	       $(BUILD)/*.boxes $(BUILD)/abc.constr $(BUILD)/*.def $(BUILD)/*.spef $(BUILD)/*.gds $(SCAN_DIR)
