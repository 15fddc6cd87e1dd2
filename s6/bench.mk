# ==============================================================================
# bench.mk : six-slot derivative orc_cache_s6, testbench and own checks
# ==============================================================================

S6_BENCH_DIR    := $(S6_BUILD)/bench
S6_BENCH_BINARY := $(S6_BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: s6-bench s6-latency s6-xcheck s6-lint ci-s6

# ------------------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------------------

# The derivative's bench on its RTL, both from the patched copy
S6_BENCH_SOURCES = $(addprefix $(S6_SRC)/,$(filter-out tb/orc_cache_ref.sv tb/orc_cache_tb.sv,$(BENCH_SOURCES)) \
                   tb/orc_cache_ref.sv tb/orc_cache_tb.sv)

$(S6_BENCH_BINARY): $(S6_SRC)/patched
	@mkdir -p $(S6_BENCH_DIR)/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(S6_BENCH_DIR)/obj) $(S6_BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(S6_BENCH_DIR)/logs/build.log 2>&1 || { tail -n 40 $(S6_BENCH_DIR)/logs/build.log; exit 1; }

s6-bench: $(S6_BENCH_BINARY)
	@tb/run_bench.sh $< $(S6_BENCH_DIR)/logs $(BENCH_PERIOD) $(S6_SRC)/tb/runs.txt

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------

# The frozen bench's latency runs on the derivative
S6_LATENCY_LOGS := $(S6_BENCH_DIR)/logs/latency

s6-latency: $(S6_BENCH_BINARY)
	@for test in $(LATENCY_RUNS); do \
	  args="+test=$$test +latency=$(LATENCY_CYCLES)"; \
	  log="$(S6_LATENCY_LOGS)/test=$$test,latency=$(LATENCY_CYCLES).log"; \
	  tb/run_bench.sh $< $(S6_LATENCY_LOGS) $(BENCH_PERIOD) "$$args" || exit 1; \
	  grep "^latency: " "$$log"; \
	  grep -q "^latency: [1-9][0-9]* descriptors, $(LATENCY_CYCLES) to $(LATENCY_CYCLES) cycles" "$$log" || \
	    { echo "s6 latency: no measurement in $$log"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The frozen four-state test on the derivative's RTL, in a folder of its own
s6-xcheck: $(S6_SRC)/patched
	@$(MAKE) --no-print-directory xcheck RTL_DIR=$(S6_SRC)/rtl XCHECK_DIR=$(S6_BUILD)/xcheck

S6_OWN_CHECKS += s6-xcheck:s6_xcheck s6-latency:s6_latency

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The patches must apply, and the derivative's RTL and bench must elaborate.
# Its bench takes about 13 minutes to build, so it runs in make s6-bench and
# in the derivative's sign-off run.
s6-lint: $(S6_SRC)/patched
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  $(S6_BENCH_SOURCES) -v $(BENCH_CELLS)

ci-s6: s6-lint
