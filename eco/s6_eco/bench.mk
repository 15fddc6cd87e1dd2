# ==============================================================================
# bench.mk : release 1.3 of orc_cache_s6, testbench and own checks
# ==============================================================================

S6E_BENCH_DIR     := $(S6E_BUILD)/bench
S6E_BENCH_BINARY  := $(S6E_BENCH_DIR)/obj/V$(BENCH_TOP)
S6E_FROZEN_DIR    := $(S6E_BUILD)/bench_frozen
S6E_FROZEN_BINARY := $(S6E_FROZEN_DIR)/obj/V$(BENCH_TOP)
S6E_TESTS         ?= status_fault

.PHONY: s6e-bench s6e-bench-frozen s6e-latency

# ------------------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------------------

# The patched bench on the patched RTL, and on the derivative's release 1.2
# RTL, where the release 1.3 test must fail
S6E_BENCH_RTL      = $(filter-out tb/orc_cache_ref.sv tb/orc_cache_tb.sv,$(BENCH_SOURCES))
S6E_BENCH_SOURCES  = $(addprefix $(S6E_SRC)/,$(S6E_BENCH_RTL) tb/orc_cache_ref.sv tb/orc_cache_tb.sv)
S6E_FROZEN_SOURCES = $(addprefix $(S6_SRC)/,$(S6E_BENCH_RTL)) $(S6E_SRC)/tb/orc_cache_ref.sv $(S6E_SRC)/tb/orc_cache_tb.sv

$(S6E_BENCH_BINARY): $(S6E_SRC)/patched
	@mkdir -p $(S6E_BENCH_DIR)/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(S6E_BENCH_DIR)/obj) $(S6E_BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(S6E_BENCH_DIR)/logs/build.log 2>&1 || { tail -n 40 $(S6E_BENCH_DIR)/logs/build.log; exit 1; }

$(S6E_FROZEN_BINARY): $(S6E_SRC)/patched $(S6_SRC)/patched
	@mkdir -p $(S6E_FROZEN_DIR)/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(S6E_FROZEN_DIR)/obj) $(S6E_FROZEN_SOURCES) -v $(BENCH_CELLS) \
	  > $(S6E_FROZEN_DIR)/logs/build.log 2>&1 || { tail -n 40 $(S6E_FROZEN_DIR)/logs/build.log; exit 1; }

s6e-bench: $(S6E_BENCH_BINARY)
	@tb/run_bench.sh $< $(S6E_BENCH_DIR)/logs $(BENCH_PERIOD) $(S6E_SRC)/tb/runs.txt

# Every release 1.3 test must fail on the release 1.2 RTL, whose STATUS.fault
# reads 0
s6e-bench-frozen: $(S6E_FROZEN_BINARY)
	@status=0; for test in $(S6E_TESTS); do \
	  if tb/run_bench.sh $< $(S6E_FROZEN_DIR)/logs $(BENCH_PERIOD) "+test=$$test"; then \
	    echo "s6e: +test=$$test passes on the release 1.2 RTL"; status=1; \
	  else echo "s6e: +test=$$test fails on the release 1.2 RTL, as it must"; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------

# The frozen bench's latency runs on the patched RTL
S6E_LATENCY_LOGS := $(S6E_BENCH_DIR)/logs/latency

s6e-latency: $(S6E_BENCH_BINARY)
	@for test in $(LATENCY_RUNS); do \
	  args="+test=$$test +latency=$(LATENCY_CYCLES)"; \
	  log="$(S6E_LATENCY_LOGS)/test=$$test,latency=$(LATENCY_CYCLES).log"; \
	  tb/run_bench.sh $< $(S6E_LATENCY_LOGS) $(BENCH_PERIOD) "$$args" || exit 1; \
	  grep "^latency: " "$$log"; \
	  grep -q "^latency: [1-9][0-9]* descriptors, $(LATENCY_CYCLES) to $(LATENCY_CYCLES) cycles" "$$log" || \
	    { echo "s6e latency: no measurement in $$log"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

S6E_OWN_CHECKS += s6e-latency:s6e_latency s6e-bench-frozen:s6e_frozen_fails
