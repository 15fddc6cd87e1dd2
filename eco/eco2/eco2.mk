# ==============================================================================
# eco2.mk : release 1.1 functional ECO on the kit update's database
# ==============================================================================

ECO2_BUILD := build/$(BLOCK)_eco2
ECO2_SRC   := $(ECO2_BUILD)/src
ECO2_ENV    = BUILD_DIR=$(BUILD) ECO_DIR=$(ECO2_BUILD) KIT_UPDATE_DIR=$(KIT_DIR) START_DB=$(ECO_BUILD)/6_final.odb \
              THREADS=$(THREADS)

.PHONY: eco2-fresh eco2 eco2-src eco2-synth eco2-patch eco2-repair eco2-route eco2-hold eco2-setup eco2-route-held eco2-final eco2-bench eco2-bench-frozen \
        eco2-model eco2-lint eco2-scan-shift eco2-xcheck eco2-own-checks signoff-eco2 release-eco2 views-eco2 model-accuracy-eco2

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The frozen RTL, bench and models are copied under the ECO's build folder and
# patched there. A patch that no longer applies stops the build.
ECO2_PATCHES    = eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/model.patch
ECO2_SRC_INPUTS = $(ECO2_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/models/*.v) model/pipeline.m model/messages.m

$(ECO2_BUILD)/stamps/%: FORCE
	@flow/stamp.sh $@ "$(SETTINGS)" $($(call upper,$*)_INPUTS)

# The patched copy does not follow the thread count, so an own check run with
# another count than the build does not copy it again
$(ECO2_BUILD)/stamps/eco2_src: FORCE
	@flow/stamp.sh $@ "" $(ECO2_SRC_INPUTS)

$(ECO2_SRC)/patched: $(ECO2_BUILD)/stamps/eco2_src
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || \
	    { echo "eco2: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@touch $@
	@echo "eco2: patched copy in $(ECO2_SRC)"

eco2-src: $(ECO2_SRC)/patched

# ------------------------------------------------------------------------------
# Synthesis and cones
# ------------------------------------------------------------------------------

# The patched RTL follows from the frozen RTL and the RTL patch, which stand
# for it in the stamp
ECO2_SYNTH_INPUTS = $(COMMON) flow/synth.tcl flow/abc.script flow/$(BLOCK)/synth.tcl eco/kit_update.tcl eco/eco2/synth.tcl \
                    $(KIT_FILES) eco/eco2/rtl.patch $(RTL_FILES)
ECO2_CONES_INPUTS = eco/eco2/cones.py eco/eco2/registers.txt $(ECO2_BUILD)/synth/1_synth.v

$(ECO2_BUILD)/stamps/eco2_synth: $(ECO2_SRC)/patched $(KIT_DIR)/libs.txt
$(ECO2_BUILD)/stamps/eco2_cones: $(ECO2_BUILD)/synth/1_synth.v

# The frozen synthesis script on the patched RTL, with the kit update's Liberty
$(ECO2_BUILD)/synth/1_synth.v: $(ECO2_BUILD)/stamps/eco2_synth
	$(call eco2_stage,0_synth,ECO_SYNTH_DIR=$(ECO2_BUILD)/synth KIT_UPDATE_DIR=$(KIT_DIR) RTL_DIR=$(ECO2_SRC)/rtl \
	  $(YOSYS) -c eco/eco2/synth.tcl)

$(ECO2_BUILD)/patch.tcl: $(ECO2_BUILD)/stamps/eco2_cones
	$(call eco2_stage,0_cones,$(PYTHON_EXE) eco/eco2/cones.py $(ECO2_BUILD)/synth/1_synth.v eco/eco2/registers.txt \
	  $@.tmp $(ECO2_BUILD)/reports/0_cones.txt)
	@mv $@.tmp $@

eco2-synth: $(ECO2_BUILD)/patch.tcl

# ------------------------------------------------------------------------------
# Stages on the kit update's database
# ------------------------------------------------------------------------------

ECO2_COMMON         = $(COMMON) flow/$(BLOCK)/place.tcl flow/$(BLOCK)/route.tcl flow/corner_report.tcl eco/setup.tcl \
                      eco/kit_update.tcl eco/eco2/setup.tcl $(SDC_FILES) $(KIT_FILES)
ECO2_PATCH_INPUTS   = $(ECO2_COMMON) eco/eco2/1_patch.tcl flow/scan_order.tcl flow/$(BLOCK)/scan.tcl $(ECO2_BUILD)/patch.tcl \
                      $(ECO_BUILD)/6_final.odb
ECO2_REPAIR_INPUTS  = $(ECO2_COMMON) eco/eco2/2_repair.tcl $(ECO2_BUILD)/1_patch.odb $(ECO_BUILD)/6_final.spef
ECO2_ROUTE_INPUTS   = $(ECO2_COMMON) eco/3_route.tcl $(ECO2_BUILD)/2_repair.odb
ECO2_HOLD_INPUTS    = $(ECO2_COMMON) eco/3_hold.tcl $(ECO2_BUILD)/3_route.odb
ECO2_SETUP_INPUTS   = $(ECO2_COMMON) eco/eco2/3_setup.tcl $(ECO2_BUILD)/3_hold.odb
ECO2_FINAL_INPUTS   = $(ECO2_COMMON) eco/eco2/4_final.tcl $(ECO2_BUILD)/3_setup.odb

$(ECO2_BUILD)/stamps/eco2_patch:  $(ECO2_BUILD)/patch.tcl $(ECO_BUILD)/6_final.odb
$(ECO2_BUILD)/stamps/eco2_repair: $(ECO2_BUILD)/1_patch.odb
$(ECO2_BUILD)/stamps/eco2_route:  $(ECO2_BUILD)/2_repair.odb
$(ECO2_BUILD)/stamps/eco2_hold:   $(ECO2_BUILD)/3_route.odb
$(ECO2_BUILD)/stamps/eco2_setup:  $(ECO2_BUILD)/3_hold.odb
$(ECO2_BUILD)/stamps/eco2_final:  $(ECO2_BUILD)/3_setup.odb

# Each stage logs to the ECO's logs/, records its runtime and stops on an error
define eco2_stage
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	@echo "eco2 stage $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO2_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO2_BUILD)/logs/$(1).log; echo "eco2 stage $(1) failed, see $(ECO2_BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO2_BUILD)/reports/runtime_$(1).txt
endef

$(ECO2_BUILD)/1_patch.odb: $(ECO2_BUILD)/stamps/eco2_patch
	$(call eco2_stage,1_patch,$(ECO2_ENV) $(OPENROAD_RUN) eco/eco2/1_patch.tcl)

$(ECO2_BUILD)/2_repair.odb: $(ECO2_BUILD)/stamps/eco2_repair
	$(call eco2_stage,2_repair,$(ECO2_ENV) $(OPENROAD_RUN) eco/eco2/2_repair.tcl)

# The kit update's route and hold stages serve as they are: every signal net
# is routed again from new global guides, and hold is mended on extracted
# wires by Vt swaps. A route of the changed nets among the kept wires did not
# close (runs/eco2_1.rst, make eco2-route-held).
$(ECO2_BUILD)/3_route.odb: $(ECO2_BUILD)/stamps/eco2_route
	$(call eco2_stage,3_route,$(ECO2_ENV) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD_RUN) eco/3_route.tcl)

$(ECO2_BUILD)/3_hold.odb: $(ECO2_BUILD)/stamps/eco2_hold
	$(call eco2_stage,3_hold,$(ECO2_ENV) $(OPENROAD_RUN) eco/3_hold.tcl)

# The full route is not timing driven: paths that it lengthened past the setup
# target get faster flavors on the extracted wires (run eco2-2)
$(ECO2_BUILD)/3_setup.odb: $(ECO2_BUILD)/stamps/eco2_setup
	$(call eco2_stage,3_setup,$(ECO2_ENV) $(OPENROAD_RUN) eco/eco2/3_setup.tcl)

# The route of the changed nets among the kept wires, as tried, into a folder
# of its own; ECO_ROUTE_MARGIN widens it to every net with a wire in the box
# of the changed cells
ECO2_HELD_DIR := $(ECO2_BUILD)/route_held

eco2-route-held: $(ECO2_BUILD)/2_repair.odb
	@mkdir -p $(ECO2_HELD_DIR)/reports && ln -sf $(CURDIR)/$(ECO2_BUILD)/2_repair.odb $(ECO2_HELD_DIR)/2_repair.odb
	$(ECO2_ENV) ECO_DIR=$(ECO2_HELD_DIR) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -python -no_splash eco/route_held.py \
	  > $(ECO2_HELD_DIR)/route.log 2>&1

# The final stage also writes the DEF, netlist, SPEF and scan chain report
$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/stamps/eco2_final
	$(call eco2_stage,6_final,$(ECO2_ENV) $(OPENROAD_RUN) eco/eco2/4_final.tcl)

$(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/6_final.spef: $(ECO2_BUILD)/6_final.odb

# The GDS names the database as well as the DEF, since make takes a DEF that
# the final stage rewrote as unchanged within the same run
$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.def flow/gds.py
	$(call eco2_stage,6_gds,$(PYTHON_EXE) flow/gds.py $(ECO2_BUILD)/6_final.def $@.tmp $(BLOCK))
	@mv $@.tmp $@

eco2-patch:  $(ECO2_BUILD)/1_patch.odb
eco2-repair: $(ECO2_BUILD)/2_repair.odb
eco2-route:  $(ECO2_BUILD)/3_route.odb
eco2-hold:   $(ECO2_BUILD)/3_hold.odb
eco2-setup:  $(ECO2_BUILD)/3_setup.odb
eco2-final:  $(ECO2_BUILD)/6_final.odb
eco2:        $(ECO2_BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Patched bench and models
# ------------------------------------------------------------------------------

# The patched bench on the patched RTL, and on the frozen RTL, where the
# release 1.1 test must fail
ECO2_BENCH_SOURCES = $(addprefix $(ECO2_SRC)/,$(filter-out tb/orc_cache_ref.sv tb/orc_cache_tb.sv,$(BENCH_SOURCES)) \
                     tb/orc_cache_ref.sv tb/orc_cache_tb.sv)
ECO2_FROZEN_SOURCES = $(filter-out tb/orc_cache_ref.sv tb/orc_cache_tb.sv,$(BENCH_SOURCES)) \
                      $(ECO2_SRC)/tb/orc_cache_ref.sv $(ECO2_SRC)/tb/orc_cache_tb.sv
ECO2_TESTS         ?= refill_hold

$(ECO2_BUILD)/bench/obj/V$(BENCH_TOP): $(ECO2_SRC)/patched
	@mkdir -p $(ECO2_BUILD)/bench/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(ECO2_BUILD)/bench/obj) $(ECO2_BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(ECO2_BUILD)/bench/logs/build.log 2>&1 || { tail -n 40 $(ECO2_BUILD)/bench/logs/build.log; exit 1; }

$(ECO2_BUILD)/bench_frozen/obj/V$(BENCH_TOP): $(ECO2_SRC)/patched
	@mkdir -p $(ECO2_BUILD)/bench_frozen/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(ECO2_BUILD)/bench_frozen/obj) $(ECO2_FROZEN_SOURCES) -v $(BENCH_CELLS) \
	  > $(ECO2_BUILD)/bench_frozen/logs/build.log 2>&1 || { tail -n 40 $(ECO2_BUILD)/bench_frozen/logs/build.log; exit 1; }

eco2-bench: $(ECO2_BUILD)/bench/obj/V$(BENCH_TOP)
	@tb/run_bench.sh $< $(ECO2_BUILD)/bench/logs $(BENCH_PERIOD) $(ECO2_SRC)/tb/runs.txt

# Every release 1.1 test must fail on the frozen RTL, which gives duplicate
eco2-bench-frozen: $(ECO2_BUILD)/bench_frozen/obj/V$(BENCH_TOP)
	@status=0; for test in $(ECO2_TESTS); do \
	  if tb/run_bench.sh $< $(ECO2_BUILD)/bench_frozen/logs $(BENCH_PERIOD) "+test=$$test"; then \
	    echo "eco2: +test=$$test passes on the frozen RTL"; status=1; \
	  else echo "eco2: +test=$$test fails on the frozen RTL, as it must"; fi; \
	done; exit $$status

# The patched pipeline model, with the flags and limit of the frozen ones
eco2-model: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/model/model.mk model

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

ECO2_SCAN_DIR := $(ECO2_BUILD)/scan_shift

# Release 1.1's stages as built, with the kit update's and the frozen flow's
# under them, checked for freshness without building them
ECO2_PRODUCTS = eco2_src:src/patched eco2_synth:synth/1_synth.v eco2_cones:patch.tcl eco2_patch:1_patch.odb \
                eco2_repair:2_repair.odb eco2_route:3_route.odb eco2_hold:3_hold.odb eco2_setup:3_setup.odb \
                eco2_final:6_final.odb

eco2-fresh: eco-fresh
	@status=0; $(call fresh_lines,$(ECO2_BUILD),$(SETTINGS),$(ECO2_PRODUCTS)) \
	for file in $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/reports/6_final_scan_chains.txt; do \
	  [ -f $$file ] || { echo "stale: $$file (missing)"; status=1; }; done; \
	[ $$status -eq 0 ] || echo "own checks of $(BLOCK)_eco2: the build is missing or stale, nothing was started; run make eco2"; \
	exit $$status

# The chains of the ECO database through the frozen shift test, with the chain
# lengths that the final stage traced
eco2-scan-shift: eco2-fresh scripts/scan_cells.tcl scripts/scan_shift_tb.sv
	@mkdir -p $(ECO2_SCAN_DIR)
	SCAN_CELLS=$(ECO2_SCAN_DIR)/cells.v $(YOSYS) -q -c scripts/scan_cells.tcl > $(ECO2_SCAN_DIR)/cells.log 2>&1
	$(VERILATOR) --binary --timing -j $(THREADS) --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
	    -Mdir $(ECO2_SCAN_DIR)/obj $(ECO2_SCAN_DIR)/cells.v $(ECO2_BUILD)/6_final.v $(sort $(wildcard tb/models/*.v)) \
	    scripts/scan_shift_tb.sv > $(ECO2_SCAN_DIR)/build.log 2>&1 || { tail -n 20 $(ECO2_SCAN_DIR)/build.log; exit 1; }
	$(ECO2_SCAN_DIR)/obj/Vscan_shift_tb $$(awk 'NR > 1 { printf "+length%s=%s ", $$1, $$3 }' $(ECO2_BUILD)/reports/6_final_scan_chains.txt) \
	    | tee $(ECO2_SCAN_DIR)/run.log
	@grep -q "SCAN SHIFT PASSED" $(ECO2_SCAN_DIR)/run.log

# The frozen four-state test on the patched RTL, in a folder of its own
eco2-xcheck: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory xcheck RTL_DIR=$(ECO2_SRC)/rtl XCHECK_DIR=$(ECO2_BUILD)/xcheck

# A failing one whose name stands as a key in signoff/pending is open and does
# not stop the target
ECO2_OWN_CHECKS = check-eco2:eco2_database eco2-scan-shift:eco2_scan_shift eco2-bench-frozen:eco2_frozen_fails eco2-xcheck:eco2_xcheck \
                  eco2-scan-enable:eco2_scan_enable

eco2-scan-enable: eco2-fresh
	$(call scan_enable_check,$(BLOCK)_eco2)

check-eco2:
	@$(MAKE) --no-print-directory check-eco ECO_DB=$(ECO2_BUILD)/6_final.odb FROZEN_DB=$(ECO_BUILD)/6_final.odb

eco2-own-checks: eco2-fresh
	@status=0; \
	for entry in $(ECO2_OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "own check $$key: pass"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$key: FAIL, open in signoff/pending"; \
	  else echo "own check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

signoff-eco2: eco2
	@mkdir -p $(ECO2_BUILD); if $(MAKE) --no-print-directory eco2-own-checks; then s=0; else s=1; fi; echo $$s > $(ECO2_BUILD)/own_checks.status
	@status=$$(cat $(ECO2_BUILD)/own_checks.status); \
	$(SIGNOFF) run signoff/$(BLOCK)_eco2.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

release-eco2:
	$(SIGNOFF) run signoff/$(BLOCK)_eco2.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_eco2

views-eco2:
	@$(MAKE) --no-print-directory view-files VIEW_DB=$(ECO2_BUILD)/6_final.odb VIEW_RULES=$(ECO_RULES)

model-accuracy-eco2:
	@$(MAKE) --no-print-directory model-accuracy-files VIEW_DB=$(ECO2_BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The patches must apply, and the patched RTL and bench must elaborate. The
# patched bench itself takes about 13 minutes to build, which CI's 20 minutes
# do not leave, so it runs in make eco2-bench and in the sign-off run of
# make signoff-eco2.
eco2-lint: $(ECO2_SRC)/patched
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  $(ECO2_BENCH_SOURCES) -v $(BENCH_CELLS)

ci-eco2: eco2-lint

CI_TARGETS += ci-eco2
