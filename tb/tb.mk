# ==============================================================================
# tb.mk : testbench build and runs with Verilator
# ==============================================================================

RTL_DIR      ?= rtl
BENCH_DIR    := build/bench
BENCH_TOP    := orc_cache_tb
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD := 1.176
BENCH_JOBS   := 4

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# packages, then the wrappers, then the units, and the top last
BENCH_PACKAGES := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv))
BENCH_WRAPPERS := $(wildcard $(addprefix $(RTL_DIR)/,orc_sync.sv orc_clock_gate.sv orc_tag_ram.sv orc_line_ram.sv orc_count_ram.sv))
BENCH_RTL_TOP  := $(RTL_DIR)/orc_cache.sv
BENCH_UNITS    := $(filter-out $(BENCH_PACKAGES) $(BENCH_WRAPPERS) $(BENCH_RTL_TOP),$(sort $(wildcard $(RTL_DIR)/*.sv)))
BENCH_MODELS   := $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES  := $(BENCH_PACKAGES) $(BENCH_WRAPPERS) $(BENCH_UNITS) $(BENCH_RTL_TOP) $(BENCH_MODELS) \
                  tb/orc_cache_ref.sv tb/orc_cache_tb.sv

# the clock-gate cell comes from the kit's own Verilog, read as a library
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/obj

.PHONY: bench bench-build bench-all bench-runs bench-cover latency

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_SOURCES) tb/tb.mk
	@test -f "$(BENCH_CELLS)" || { echo "bench: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	verilator $(BENCH_FLAGS) $(BENCH_SOURCES) -v $(BENCH_CELLS) > $(BENCH_DIR)/logs/build.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/logs/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# make bench TEST=random ARGS="+seed=2 +resets"
TEST ?= workload
ARGS ?=

bench: $(BENCH_BINARY)
	@tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR)/logs $(BENCH_PERIOD) "+test=$(TEST) $(ARGS)"

bench-all: $(BENCH_BINARY)
	@tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR)/logs $(BENCH_PERIOD) tb/runs.txt

# ------------------------------------------------------------------------------
# Alignment probes
# ------------------------------------------------------------------------------

# The count-bank runs must each meet an allocator write in one given cycle,
# which only internal signals show, so their probes have a build of their own
COVER_BINARY := $(BENCH_DIR)/cover/V$(BENCH_TOP)
COVER_LOGS   := $(BENCH_DIR)/logs/cover

$(COVER_BINARY): $(BENCH_SOURCES) tb/tb.mk
	@test -f "$(BENCH_CELLS)" || { echo "bench: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	verilator $(BENCH_FLAGS:$(BENCH_DIR)/obj=$(BENCH_DIR)/cover) -DORC_COVER $(BENCH_SOURCES) -v $(BENCH_CELLS) \
	  > $(BENCH_DIR)/logs/cover_build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/logs/cover_build.log; exit 1; }

bench-cover: $(COVER_BINARY)
	@tb/run_bench.sh $(COVER_BINARY) $(COVER_LOGS) $(BENCH_PERIOD) "+test=count_forward"
	@tb/run_bench.sh $(COVER_BINARY) $(COVER_LOGS) $(BENCH_PERIOD) "+test=count_bank"

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------

# Every run measures each descriptor against its header at the ports and fails
# on a latency other than LATENCY_CYCLES. These runs must also report a measure.
LATENCY_CYCLES ?= 9
LATENCY_RUNS   := workload random
LATENCY_LOGS   := $(BENCH_DIR)/logs/latency

latency: $(BENCH_BINARY)
	@for test in $(LATENCY_RUNS); do \
	  args="+test=$$test +latency=$(LATENCY_CYCLES)"; \
	  log="$(LATENCY_LOGS)/test=$$test,latency=$(LATENCY_CYCLES).log"; \
	  tb/run_bench.sh $(BENCH_BINARY) $(LATENCY_LOGS) $(BENCH_PERIOD) "$$args" || exit 1; \
	  grep -q "^latency: [1-9][0-9]* descriptors, $(LATENCY_CYCLES) to $(LATENCY_CYCLES) cycles" "$$log" || \
	    { echo "latency: no measurement in $$log"; exit 1; }; \
	done

# the runs as the JSON list of the bench configuration
bench-runs:
	@grep -v '^#' tb/runs.txt | sed '/^ *$$/d; s/.*/"&"/' | paste -sd, | sed 's/,/, /g; s/.*/[&]/'
