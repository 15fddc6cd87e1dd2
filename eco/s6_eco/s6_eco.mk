# ==============================================================================
# s6_eco.mk : release 1.3 metal-only ECO of orc_cache_s6
# ==============================================================================

S6E_BLOCK := orc_cache_s6_eco
S6E_BUILD := build/$(S6E_BLOCK)
S6E_SRC   := $(S6E_BUILD)/src

.PHONY: s6e-picture s6e-src s6e-synth s6e-connect s6e-guides s6e-route s6e-final s6e s6e-fresh s6e-xcheck s6e-floorplan s6e-slvt-share s6e-banned \
        s6e-scan-shift s6e-own-checks signoff-s6e release-s6e views-s6e model-accuracy-s6e s6e-lint ci-s6e

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The derivative's patched sources, copied and patched again. A patch that no
# longer applies stops the build.
S6E_PATCHES    = eco/s6_eco/rtl.patch $(wildcard eco/s6_eco/tb.patch eco/s6_eco/model.patch)
S6E_SRC_INPUTS = $(S6E_PATCHES) $(S6_SRC_INPUTS)

$(S6E_BUILD)/stamps/s6e_src: FORCE
	@flow/stamp.sh $@ "" $(S6E_SRC_INPUTS)

$(S6E_SRC)/patched: $(S6E_BUILD)/stamps/s6e_src $(S6_SRC)/patched
	@rm -rf $(S6E_SRC) && mkdir -p $(S6E_SRC)
	@cp -r $(S6_SRC)/rtl $(S6_SRC)/tb $(S6_SRC)/model $(S6E_SRC)/
	@for patch in $(S6E_PATCHES); do \
	  patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(S6E_SRC) < $$patch || \
	    { echo "s6e: $$patch does not apply to the derivative's sources"; exit 1; }; \
	done
	@touch $@
	@echo "s6e: patched copy in $(S6E_SRC)"

s6e-src: $(S6E_SRC)/patched

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Each stage logs to the ECO's logs/, records its runtime and stops on an error
define s6e_stage
	@mkdir -p $(S6E_BUILD)/logs $(S6E_BUILD)/reports
	@echo "s6e stage $(1)"
	@start=$$(date +%s); \
	$(2) > $(S6E_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(S6E_BUILD)/logs/$(1).log; echo "s6e stage $(1) failed, see $(S6E_BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(S6E_BUILD)/reports/runtime_$(1).txt
endef

# The derivative's synthesis stage with its own settings and views. The
# frozen RTL and the RTL patches stand for the patched RTL in the stamp.
S6E_SYNTH_SETTINGS = BLOCK=$(S6_BLOCK) THREADS=$(THREADS) SLOTS=6
S6E_SYNTH_INPUTS   = flow/setup.tcl flow/$(S6_BLOCK)/setup.tcl $(S6_FLOW_INPUTS) flow/synth.tcl flow/abc.script \
                     flow/$(S6_BLOCK)/synth.tcl eco/eco2/synth.tcl $(filter %/rtl.patch,$(S6_PATCHES) $(S6E_PATCHES)) \
                     $(sort $(wildcard rtl/*.sv))

$(S6E_BUILD)/stamps/s6e_synth: $(S6E_SRC)/patched $(KIT_DIR)/libs.txt FORCE
	@flow/stamp.sh $@ "$(S6E_SYNTH_SETTINGS)" $(S6E_SYNTH_INPUTS)

# The outputs go to the ECO's synthesis folder by way of the release 1.1 script
$(S6E_BUILD)/synth/1_synth.v: $(S6E_BUILD)/stamps/s6e_synth
	$(call s6e_stage,0_synth,BLOCK=$(S6_BLOCK) SLOTS=6 RTL_DIR=$(S6E_SRC)/rtl ECO_SYNTH_DIR=$(S6E_BUILD)/synth \
	  KIT_UPDATE_DIR=$(KIT_DIR) $(YOSYS) -c eco/eco2/synth.tcl)

s6e-synth: $(S6E_BUILD)/synth/1_synth.v

# ------------------------------------------------------------------------------
# Stages on the derivative's database
# ------------------------------------------------------------------------------

# The derivative's own make, run with BLOCK=orc_cache_s6, names the kit
# update's folder for that block as this ECO's, so the stages are defined at
# the top level only
ifneq ($(ECO_BUILD),$(S6E_BUILD))

# Every cell keeps its master and place: the cone is wired from one spare
# cluster and only the nets whose pins change are routed again
S6E_SETTINGS       = $(S6E_SYNTH_SETTINGS)
S6E_ENV            = BLOCK=$(S6_BLOCK) SLOTS=6 ECO_DIR=$(S6E_BUILD) KIT_UPDATE_DIR=$(KIT_DIR) START_DB=$(S6_BUILD)/6_final.odb \
                     THREADS=$(THREADS)
S6E_COMMON         = flow/setup.tcl flow/$(S6_BLOCK)/setup.tcl flow/$(S6_BLOCK)/route.tcl $(S6_FLOW_INPUTS) eco/setup.tcl \
                     eco/s6_eco/setup.tcl eco/s6_eco/connect.tcl $(SDC_FILES)
S6E_CONNECT_INPUTS = $(S6E_COMMON) eco/s6_eco/1_connect.tcl $(S6_BUILD)/6_final.odb
S6E_GUIDES_INPUTS  = $(S6E_COMMON) eco/s6_eco/2_guides.tcl $(S6_BUILD)/6_final.odb $(S6E_BUILD)/1_connect.odb
S6E_ROUTE_INPUTS   = flow/setup.tcl flow/$(S6_BLOCK)/setup.tcl flow/$(S6_BLOCK)/route.tcl $(S6_FLOW_INPUTS) eco/route_held.py \
                     eco/setup.tcl eco/s6_eco/setup.tcl eco/s6_eco/route.sh eco/s6_eco/route_check.tcl $(S6E_BUILD)/2_guides.odb
S6E_FINAL_INPUTS   = $(S6E_COMMON) flow/$(S6_BLOCK)/place.tcl flow/corner_report.tcl flow/scan_order.tcl \
                     eco/s6_eco/3_final.tcl $(S6E_BUILD)/2_route.odb

$(S6E_BUILD)/stamps/s6e_connect: $(S6_BUILD)/6_final.odb FORCE
	@flow/stamp.sh $@ "$(S6E_SETTINGS)" $(S6E_CONNECT_INPUTS)

$(S6E_BUILD)/stamps/s6e_guides: $(S6E_BUILD)/1_connect.odb FORCE
	@flow/stamp.sh $@ "$(S6E_SETTINGS)" $(S6E_GUIDES_INPUTS)

$(S6E_BUILD)/stamps/s6e_route: $(S6E_BUILD)/2_guides.odb FORCE
	@flow/stamp.sh $@ "$(S6E_SETTINGS)" $(S6E_ROUTE_INPUTS)

$(S6E_BUILD)/stamps/s6e_final: $(S6E_BUILD)/2_route.odb FORCE
	@flow/stamp.sh $@ "$(S6E_SETTINGS)" $(S6E_FINAL_INPUTS)

# The cone judged on estimated wires
$(S6E_BUILD)/1_connect.odb: $(S6E_BUILD)/stamps/s6e_connect
	$(call s6e_stage,1_connect,$(S6E_ENV) $(OPENROAD_RUN) eco/s6_eco/1_connect.tcl)

# The cone is wired again inside an incremental global route, which gives
# guides to the nets whose pins change
$(S6E_BUILD)/2_guides.odb: $(S6E_BUILD)/stamps/s6e_guides
	$(call s6e_stage,2_guides,$(S6E_ENV) $(OPENROAD_RUN) eco/s6_eco/2_guides.tcl)

# Only those nets are routed: every other net's wires are held as special
# wiring for the run, since the detailed router otherwise rips up and routes
# again every net of each window in its first pass (run s6e-1). Rounds repeat
# while a check of the restored block finds a violation on a changed net, and
# the stage stops if one remains (eco/s6_eco/route.sh).
$(S6E_BUILD)/2_route.odb: $(S6E_BUILD)/stamps/s6e_route
	$(call s6e_stage,2_route,$(S6E_ENV) ECO_ROUTE_INPUT=2_guides.odb ECO_ROUTE_OUTPUT=2_route.odb ECO_MARK=s6_eco_changed \
	  ECO_ROUTE_FILL=0 ECO_ROUTE_STRICT=1 ROUTE_THREADS=$(ROUTE_THREADS) OPENROAD=$(OPENROAD) eco/s6_eco/route.sh)

# The final stage also writes the DEF, netlist, SPEF and scan chain report
$(S6E_BUILD)/6_final.odb: $(S6E_BUILD)/stamps/s6e_final
	$(call s6e_stage,6_final,$(S6E_ENV) $(OPENROAD_RUN) eco/s6_eco/3_final.tcl)

$(S6E_BUILD)/6_final.def $(S6E_BUILD)/6_final.v $(S6E_BUILD)/6_final.spef: $(S6E_BUILD)/6_final.odb

$(S6E_BUILD)/6_final.gds: $(S6E_BUILD)/6_final.odb $(S6E_BUILD)/6_final.def flow/gds.py
	$(call s6e_stage,6_gds,$(PYTHON_EXE) flow/gds.py $(S6E_BUILD)/6_final.def $@.tmp orc_cache)
	@mv $@.tmp $@

endif

s6e-connect: $(S6E_BUILD)/1_connect.odb
s6e-guides:  $(S6E_BUILD)/2_guides.odb
s6e-route:   $(S6E_BUILD)/2_route.odb
s6e-final:   $(S6E_BUILD)/6_final.odb
s6e:         s6-gds $(S6E_BUILD)/synth/1_synth.v $(S6E_BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The ECO's stages as built, with the derivative's under them, checked for
# freshness without building them
S6E_PRODUCTS = s6e_src:src/patched s6e_synth:synth/1_synth.v s6e_connect:1_connect.odb s6e_guides:2_guides.odb \
               s6e_route:2_route.odb \
               s6e_final:6_final.odb

s6e-fresh: s6-fresh
	@status=0; \
	$(foreach entry,$(S6E_PRODUCTS),flow/stamp.sh --check $(S6E_BUILD)/stamps/$(call fresh_stage,$(entry)) \
	  $(S6E_BUILD)/$(lastword $(subst :, ,$(entry))) \
	  "$(if $(filter s6e_src,$(call fresh_stage,$(entry))),,$(S6E_SETTINGS))" \
	  $(S6E_$(call upper,$(subst s6e_,,$(call fresh_stage,$(entry))))_INPUTS) || status=1;) \
	for file in $(S6E_BUILD)/6_final.v $(S6E_BUILD)/reports/6_final_scan_chains.txt; do \
	  [ -f $$file ] || { echo "stale: $$file (missing)"; status=1; }; done; \
	[ $$status -eq 0 ] || echo "own checks of $(S6E_BLOCK): the build is missing or stale, nothing was started; run make s6e"; \
	exit $$status

# The frozen four-state test on the patched RTL, in a folder of its own
s6e-xcheck: $(S6E_SRC)/patched
	@$(MAKE) --no-print-directory xcheck RTL_DIR=$(S6E_SRC)/rtl XCHECK_DIR=$(S6E_BUILD)/xcheck

# The derivative's floorplan and scan targets, SLVT share and banned cells, on
# the ECO database
S6E_CHECK_RUN = BLOCK=$(S6_BLOCK) SLOTS=6 $(OPENROAD_RUN)

s6e-floorplan: s6e-fresh
	CHECK_DB=$(S6E_BUILD)/6_final.odb CHECK_CHAINS=1 $(S6E_CHECK_RUN) scripts/check_floorplan.tcl

s6e-slvt-share: s6e-fresh
	SLVT_INPUT=$(S6E_BUILD)/6_final.odb $(S6E_CHECK_RUN) flow/slvt_share.tcl

s6e-banned: s6e-fresh
	CHECK_DB=$(S6E_BUILD)/6_final.odb BANNED=$(KIT_DIR)/banned.txt $(S6E_CHECK_RUN) scripts/check_banned.tcl

# Every chain of the ECO netlist through the frozen shift test, with the chain
# lengths that the final stage traced, which must be the derivative's: the
# used spare flop stays in its chain
S6E_SCAN_DIR := $(S6E_BUILD)/scan_shift

s6e-scan-shift: s6e-fresh scripts/scan_cells.tcl scripts/scan_shift_tb.sv
	@mkdir -p $(S6E_SCAN_DIR)
	SCAN_CELLS=$(S6E_SCAN_DIR)/cells.v $(YOSYS) -q -c scripts/scan_cells.tcl > $(S6E_SCAN_DIR)/cells.log 2>&1
	$(VERILATOR) --binary --timing -j $(THREADS) --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
	    -Mdir $(S6E_SCAN_DIR)/obj $(S6E_SCAN_DIR)/cells.v $(S6E_BUILD)/6_final.v $(sort $(wildcard tb/models/*.v)) \
	    scripts/scan_shift_tb.sv > $(S6E_SCAN_DIR)/build.log 2>&1 || { tail -n 20 $(S6E_SCAN_DIR)/build.log; exit 1; }
	$(S6E_SCAN_DIR)/obj/Vscan_shift_tb $$(awk 'NR > 1 { printf "+length%s=%s ", $$1, $$3 }' $(S6E_BUILD)/reports/6_final_scan_chains.txt) \
	    | tee $(S6E_SCAN_DIR)/run.log
	@grep -q "SCAN SHIFT PASSED" $(S6E_SCAN_DIR)/run.log
	@awk 'NR > 1 { print $$1, $$3 }' $(S6_BUILD)/reports/4_2_scan_chains.txt > $(S6E_SCAN_DIR)/lengths_start.txt
	@awk 'NR > 1 { print $$1, $$3 }' $(S6E_BUILD)/reports/6_final_scan_chains.txt > $(S6E_SCAN_DIR)/lengths_eco.txt
	@cmp -s $(S6E_SCAN_DIR)/lengths_start.txt $(S6E_SCAN_DIR)/lengths_eco.txt || \
	  { echo "s6e scan: chain lengths differ from the derivative's"; diff $(S6E_SCAN_DIR)/lengths_start.txt $(S6E_SCAN_DIR)/lengths_eco.txt; exit 1; }
	@echo "s6e scan: every chain keeps the derivative's length"

# A failing one whose name stands as a key in signoff/pending is open and does
# not stop the target. The bench fragment adds its checks to S6E_OWN_CHECKS.
S6E_OWN_CHECKS += s6e-floorplan:s6e_floorplan s6e-slvt-share:s6e_slvt_share s6e-scan-shift:s6e_scan_shift \
                  s6e-banned:s6e_banned s6e-xcheck:s6e_xcheck s6e-scan-enable:s6e_scan_enable

s6e-scan-enable: s6e-fresh
	$(call scan_enable_check,orc_cache_s6_eco)

s6e-own-checks: s6e-fresh
	@status=0; \
	for entry in $(S6E_OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "own check $$key: pass"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$key: FAIL, open in signoff/pending"; \
	  else echo "own check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off, release and views
# ------------------------------------------------------------------------------

signoff-s6e: s6e
	@mkdir -p $(S6E_BUILD); if $(MAKE) --no-print-directory s6e-own-checks; then s=0; else s=1; fi; echo $$s > $(S6E_BUILD)/own_checks.status
	@status=$$(cat $(S6E_BUILD)/own_checks.status); \
	$(SIGNOFF) run signoff/$(S6E_BLOCK).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

release-s6e:
	$(SIGNOFF) run signoff/$(S6E_BLOCK).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_s6e

views-s6e:
	@$(S6_MAKE) view-files VIEW_DB=$(S6E_BUILD)/6_final.odb VIEW_RULES=$(ECO_RULES)

model-accuracy-s6e:
	@$(S6_MAKE) model-accuracy-files VIEW_DB=$(S6E_BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The patches must apply, and the patched RTL and bench (eco/s6_eco/bench.mk)
# must elaborate
s6e-lint: $(S6E_SRC)/patched
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  $(S6E_BENCH_SOURCES) -v $(BENCH_CELLS)

ci-s6e: s6e-lint

CI_TARGETS += ci-s6e

# The changed nets over the routed derivative, for the README
s6e-picture: s6e-fresh eco/s6_eco/picture.py
	$(PYTHON_EXE) eco/s6_eco/picture.py $(S6E_BUILD)/6_final.gds $(S6E_BUILD)/reports/fault_eco_cone.txt $(S6E_BUILD)/changes.png
