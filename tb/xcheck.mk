# ==============================================================================
# xcheck.mk : four-state check of the control outputs with Icarus Verilog
# ==============================================================================

RTL_DIR     ?= rtl
IVERILOG    ?= iverilog
VVP         ?= vvp
XCHECK_DIR  ?= build/xcheck
XCHECK_ARGS ?=

XCHECK_RTL     := $(sort $(wildcard $(RTL_DIR)/*.sv))
XCHECK_MODELS  := $(sort $(wildcard tb/models/*.v))
XCHECK_SOURCES := $(XCHECK_RTL) $(XCHECK_MODELS) scripts/xcheck_tb.sv
XCHECK_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck

# Icarus keeps every flop and memory word at X until it is written, with no
# random start, so an output that reset does not reach stays unknown.
$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_SOURCES) tb/xcheck.mk
	@test -f "$(XCHECK_CELLS)" || { echo "xcheck: kit cell models not found at $(XCHECK_CELLS)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(IVERILOG) -g2012 -s xcheck_tb -o $@.tmp $(XCHECK_SOURCES) -l $(XCHECK_CELLS) > $(XCHECK_DIR)/build.log 2>&1 || \
	  { grep -v 'sorry:' $(XCHECK_DIR)/build.log | tail -n 20; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

xcheck: $(XCHECK_DIR)/xcheck.vvp
	$(VVP) -n $< $(XCHECK_ARGS) > $(XCHECK_DIR)/run.log 2>&1; status=$$?; tail -n 12 $(XCHECK_DIR)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log
