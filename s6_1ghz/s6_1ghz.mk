# ==============================================================================
# s6_1ghz.mk : 1 GHz speed grade orc_cache_s6_1ghz, sources and flow
# ==============================================================================

S6G_BLOCK := orc_cache_s6_1ghz
S6G_BUILD := build/$(S6G_BLOCK)
S6G_SRC   := $(S6G_BUILD)/src

.PHONY: s6-1ghz-src s6-1ghz-flow s6-1ghz-early s6-1ghz-fresh

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 1.3's patched sources, copied and patched again with the grade's
# timing changes. A patch that no longer applies stops the build.
S6G_PATCHES    = $(sort $(wildcard s6_1ghz/*.patch))
S6G_SRC_INPUTS = $(S6G_PATCHES) $(S6E_SRC_INPUTS)

$(S6G_BUILD)/stamps/s6g_src: FORCE
	@flow/stamp.sh $@ "" $(S6G_SRC_INPUTS)

$(S6G_SRC)/patched: $(S6G_BUILD)/stamps/s6g_src $(S6E_SRC)/patched
	@rm -rf $(S6G_SRC) && mkdir -p $(S6G_SRC)
	@cp -r $(S6E_SRC)/rtl $(S6E_SRC)/tb $(S6E_SRC)/model $(S6G_SRC)/
	@for patch in $(S6G_PATCHES); do \
	  patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(S6G_SRC) < $$patch || \
	    { echo "s6g: $$patch does not apply to release 1.3's sources"; exit 1; }; \
	done
	@touch $@
	@echo "s6g: patched copy in $(S6G_SRC)"

s6-1ghz-src: $(S6G_SRC)/patched

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The frozen flow's stages with the grade's settings, which read the
# derivative's and the frozen block's
S6G_FLOW_INPUTS = $(sort $(wildcard flow/orc_cache_s6/*.tcl flow/orc_cache/*.tcl)) eco/kit_update.tcl $(KIT_FILES)
S6G_MAKE        = $(MAKE) --no-print-directory BLOCK=$(S6G_BLOCK) DESIGN_TOP=orc_cache SLOTS=6 RTL_DIR=$(S6G_SRC)/rtl \
                  BLOCK_INPUTS="$(S6G_FLOW_INPUTS)"
S6G_STAGES      = synth floorplan pdn global_place place scan cts global_route route repair final gds picture \
                  check-floorplan ci-floorplan routed-picture
S6G_CHECKS      = final-floorplan final-slvt-share scan-shift

$(addprefix s6-1ghz-,$(S6G_STAGES)): s6-1ghz-%: $(S6G_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6G_MAKE) $*

# Own checks on the final database build nothing (s6-1ghz-fresh below)
$(addprefix s6-1ghz-,$(S6G_CHECKS)): s6-1ghz-%: s6-1ghz-fresh
	@$(S6G_MAKE) $*

s6-1ghz-flow: s6-1ghz-gds

# Constraints and taps of the placed grade
s6-1ghz-early: $(S6G_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6G_MAKE) $(S6G_BUILD)/3_global_place.odb
	$(SIGNOFF) run signoff/$(S6G_BLOCK).toml --early $(S6G_BUILD)/3_global_place.odb --out build/signoff/s6g_early

# The grade's patched copy and stages as built, and the kit update's views,
# checked for freshness without building them
s6-1ghz-fresh: kit-fresh
	@flow/stamp.sh --check $(S6G_BUILD)/stamps/s6g_src $(S6G_SRC)/patched "" $(S6G_SRC_INPUTS)
	@$(S6G_MAKE) final-fresh

# ------------------------------------------------------------------------------
# Bench, latency and four-state test
# ------------------------------------------------------------------------------

S6G_BENCH_DIR     := $(S6G_BUILD)/bench
S6G_BENCH_PERIOD  := 1.0
S6G_BENCH_BINARY  := $(S6G_BENCH_DIR)/obj/V$(BENCH_TOP)
S6G_BENCH_SOURCES  = $(addprefix $(S6G_SRC)/,$(filter-out tb/orc_cache_ref.sv tb/orc_cache_tb.sv,$(BENCH_SOURCES)) \
                     tb/orc_cache_ref.sv tb/orc_cache_tb.sv)

.PHONY: s6-1ghz-bench s6-1ghz-latency s6-1ghz-fault-bracket s6-1ghz-xcheck s6-1ghz-banned s6-1ghz-own-checks signoff-s6-1ghz \
        release-s6-1ghz views-s6-1ghz model-accuracy-s6-1ghz s6-1ghz-lint ci-s6-1ghz

# Release 1.3's bench, unchanged, on the grade's RTL with the core at 1 GHz
$(S6G_BENCH_BINARY): $(S6G_SRC)/patched
	@mkdir -p $(S6G_BENCH_DIR)/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(S6G_BENCH_DIR)/obj) $(S6G_BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(S6G_BENCH_DIR)/logs/build.log 2>&1 || { tail -n 40 $(S6G_BENCH_DIR)/logs/build.log; exit 1; }

s6-1ghz-bench: $(S6G_BENCH_BINARY)
	@tb/run_bench.sh $< $(S6G_BENCH_DIR)/logs $(S6G_BENCH_PERIOD) $(S6G_SRC)/tb/runs.txt

S6G_LATENCY_LOGS := $(S6G_BENCH_DIR)/logs/latency

s6-1ghz-latency: $(S6G_BENCH_BINARY)
	@for test in $(LATENCY_RUNS); do \
	  args="+test=$$test +latency=$(LATENCY_CYCLES)"; \
	  log="$(S6G_LATENCY_LOGS)/test=$$test,latency=$(LATENCY_CYCLES).log"; \
	  tb/run_bench.sh $< $(S6G_LATENCY_LOGS) $(S6G_BENCH_PERIOD) "$$args" || exit 1; \
	  grep "^latency: " "$$log"; \
	  grep -q "^latency: [1-9][0-9]* descriptors, $(LATENCY_CYCLES) to $(LATENCY_CYCLES) cycles" "$$log" || \
	    { echo "s6g latency: no measurement in $$log"; exit 1; }; \
	done

# The locked bench's test registers,status_fault schedules one CONTROL clear a
# trial, each a whole number of both clock periods after the one before. At
# 1.000 ns that common interval is one apb_clk cycle, shorter than a trial, so
# the bench stops on its own schedule ("bench fault: apb_clk edge ... already
# passed"), not on the design. The same test runs here at core periods just
# below and above 1 GHz, whose common intervals are 49 and 51 apb_clk cycles,
# so that the clear and descriptor sweep still runs on the grade's RTL. With
# S6G_FAULT_PERIODS=1.0 the check fails as sign-off's bench does.
S6G_FAULT_PERIODS ?= 0.98 1.02
S6G_FAULT_TEST    := +test=registers,status_fault

s6-1ghz-fault-bracket: $(S6G_BENCH_BINARY)
	@for period in $(S6G_FAULT_PERIODS); do \
	  echo "core period $$period ns"; \
	  tb/run_bench.sh $< $(S6G_BENCH_DIR)/logs/fault_$$period $$period "$(S6G_FAULT_TEST)" || exit 1; \
	  grep -q "^step at cycle [0-9]*: the clear falls [0-9]* cycles after its write begins" \
	    "$(S6G_BENCH_DIR)/logs/fault_$$period/test=registers,status_fault.log" || \
	    { echo "s6g fault bracket: the clear sweep did not run at $$period ns"; exit 1; }; \
	done

s6-1ghz-xcheck: $(S6G_SRC)/patched
	@$(MAKE) --no-print-directory xcheck RTL_DIR=$(S6G_SRC)/rtl XCHECK_DIR=$(S6G_BUILD)/xcheck

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

# No cell that the kit update bans, in the final database
s6-1ghz-banned: s6-1ghz-fresh
	CHECK_DB=$(S6G_BUILD)/6_final.odb BANNED=$(KIT_DIR)/banned.txt $(OPENROAD_RUN) scripts/check_banned.tcl

# A failing one whose name stands as a key in signoff/pending is open and does
# not stop the target
S6G_OWN_CHECKS = s6-1ghz-final-floorplan:s6g_floorplan s6-1ghz-final-slvt-share:s6g_slvt_share \
                 s6-1ghz-scan-shift:s6g_scan_shift s6-1ghz-banned:s6g_banned s6-1ghz-xcheck:s6g_xcheck \
                 s6-1ghz-latency:s6g_latency s6-1ghz-fault-bracket:s6g_fault_bracket \
                 s6-1ghz-scan-enable:s6g_scan_enable

s6-1ghz-scan-enable: s6-1ghz-fresh
	$(call scan_enable_check,$(S6G_BLOCK))

s6-1ghz-own-checks: s6-1ghz-fresh
	@status=0; \
	for entry in $(S6G_OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "own check $$key: pass"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$key: FAIL, open in signoff/pending"; \
	  else echo "own check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

signoff-s6-1ghz: s6-1ghz-gds
	@mkdir -p $(S6G_BUILD); if $(MAKE) --no-print-directory s6-1ghz-own-checks; then s=0; else s=1; fi; echo $$s > $(S6G_BUILD)/own_checks.status
	@status=$$(cat $(S6G_BUILD)/own_checks.status); \
	$(SIGNOFF) run signoff/$(S6G_BLOCK).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

release-s6-1ghz:
	$(SIGNOFF) run signoff/$(S6G_BLOCK).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_s6g

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

views-s6-1ghz:
	@$(S6G_MAKE) view-files VIEW_DB=$(S6G_BUILD)/6_final.odb VIEW_RULES=$(ECO_RULES)

model-accuracy-s6-1ghz:
	@$(S6G_MAKE) model-accuracy-files VIEW_DB=$(S6G_BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The grade's patched RTL and bench elaborate, and its flow runs through
# global placement with the floorplan check and the early sign-off
s6-1ghz-lint: $(S6G_SRC)/patched
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  $(S6G_BENCH_SOURCES) -v $(BENCH_CELLS)

ci-s6-1ghz: s6-1ghz-lint $(S6G_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6G_MAKE) ci-floorplan
	$(SIGNOFF) run signoff/$(S6G_BLOCK).toml --early $(S6G_BUILD)/3_global_place.odb --out build/signoff/s6g_early

CI_TARGETS += ci-s6-1ghz
