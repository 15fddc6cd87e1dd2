# ==============================================================================
# eco.mk : kit update ECO on the frozen routed block
# ==============================================================================

ECO_BUILD := build/$(BLOCK)_eco
ECO_ENV    = BUILD_DIR=$(BUILD) ECO_DIR=$(ECO_BUILD) KIT_UPDATE_DIR=$(KIT_DIR) THREADS=$(THREADS)

.PHONY: eco-fresh eco eco-map eco-replace eco-repair eco-route eco-hold eco-final eco-own-checks signoff-eco

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

KIT_FILES              = $(KIT_DIR)/libs.txt $(KIT_DIR)/banned.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
ECO_COMMON             = $(COMMON) flow/$(BLOCK)/place.tcl flow/$(BLOCK)/route.tcl flow/corner_report.tcl \
                         eco/setup.tcl eco/kit_update.tcl $(SDC_FILES) $(KIT_FILES)
ECO_FROZEN_INPUTS      = $(ECO_COMMON) eco/0_frozen.tcl $(BUILD)/6_final.odb
ECO_REPLACE_INPUTS     = $(ECO_COMMON) eco/1_replace.tcl eco/cell_map.tcl $(BUILD)/6_final.odb
ECO_REPAIR_INPUTS      = $(ECO_COMMON) eco/2_repair.tcl $(ECO_BUILD)/0_frozen.spef $(ECO_BUILD)/1_replace.odb
ECO_ROUTE_INPUTS       = $(ECO_COMMON) eco/3_route.tcl $(ECO_BUILD)/2_repair.odb
ECO_HOLD_INPUTS        = $(ECO_COMMON) eco/3_hold.tcl $(ECO_BUILD)/3_route.odb
ECO_FINAL_INPUTS       = $(ECO_COMMON) eco/4_final.tcl $(ECO_BUILD)/3_hold.odb

$(ECO_BUILD)/stamps/%: FORCE
	@flow/stamp.sh $@ "$(SETTINGS)" $($(call upper,$*)_INPUTS)

$(ECO_BUILD)/stamps/eco_frozen:  $(BUILD)/6_final.odb $(KIT_DIR)/libs.txt
$(ECO_BUILD)/stamps/eco_replace: $(BUILD)/6_final.odb $(KIT_DIR)/libs.txt
$(ECO_BUILD)/stamps/eco_repair:  $(ECO_BUILD)/0_frozen.spef $(ECO_BUILD)/1_replace.odb
$(ECO_BUILD)/stamps/eco_route:   $(ECO_BUILD)/2_repair.odb
$(ECO_BUILD)/stamps/eco_hold:    $(ECO_BUILD)/3_route.odb
$(ECO_BUILD)/stamps/eco_final:   $(ECO_BUILD)/3_hold.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage logs to the ECO's logs/, records its runtime and stops on an error
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "eco stage $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; echo "eco stage $(1) failed, see $(ECO_BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_BUILD)/reports/runtime_$(1).txt
endef

# The frozen block's extraction with the updated rules, and its timing
$(ECO_BUILD)/0_frozen.spef: $(ECO_BUILD)/stamps/eco_frozen
	$(call eco_stage,0_frozen,$(ECO_ENV) $(OPENROAD_RUN) eco/0_frozen.tcl)

$(ECO_BUILD)/1_replace.odb: $(ECO_BUILD)/stamps/eco_replace
	$(call eco_stage,1_replace,$(ECO_ENV) $(OPENROAD_RUN) eco/1_replace.tcl)

$(ECO_BUILD)/2_repair.odb: $(ECO_BUILD)/stamps/eco_repair
	$(call eco_stage,2_repair,$(ECO_ENV) $(OPENROAD_RUN) eco/2_repair.tcl)

$(ECO_BUILD)/3_route.odb: $(ECO_BUILD)/stamps/eco_route
	$(call eco_stage,3_route,$(ECO_ENV) $(OPENROAD_RUN) eco/3_route.tcl)

$(ECO_BUILD)/3_hold.odb: $(ECO_BUILD)/stamps/eco_hold
	$(call eco_stage,3_hold,$(ECO_ENV) $(OPENROAD_RUN) eco/3_hold.tcl)

# The final stage also writes the DEF, netlist and SPEF beside the database
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/eco_final
	$(call eco_stage,6_final,$(ECO_ENV) $(OPENROAD_RUN) eco/4_final.tcl)

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/gds.py
	$(call eco_stage,6_gds,$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/6_final.def $@.tmp $(BLOCK))
	@mv $@.tmp $@

eco-replace: $(ECO_BUILD)/1_replace.odb
eco-repair:  $(ECO_BUILD)/2_repair.odb
eco-route:   $(ECO_BUILD)/3_route.odb
eco-hold:    $(ECO_BUILD)/3_hold.odb
eco-final:   $(ECO_BUILD)/6_final.odb
eco:         eco-map $(ECO_BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Replacement table
# ------------------------------------------------------------------------------

# Each banned cell is proven equal to its replacement, and a table with known
# faults must fail the same proof
eco-map: $(KIT_DIR)/libs.txt
	ECO_BANNED=$(KIT_DIR)/banned.txt $(YOSYS) -q -c eco/check_map.tcl
	@if ECO_BANNED=$(KIT_DIR)/banned.txt ECO_CELL_MAP=tests/cases/eco_wrong_map.tcl \
	    $(YOSYS) -q -c eco/check_map.tcl > /dev/null 2>&1; then \
	  echo "eco map: the table with known faults passed"; exit 1; \
	else echo "eco map: the table with known faults fails, as it must"; fi

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

# The ECO's own checks: the updated kit against the installed one, the
# replacement table's proof, and banned instances, macro places and supply
# wiring of the ECO database. A failing one whose name stands as a key in
# signoff/pending is open and does not stop the target.
ECO_OWN_CHECKS = check-kit:kit_update eco-map:eco_map check-eco:eco_database eco-scan-enable:eco_scan_enable

eco-scan-enable: eco-fresh
	$(call scan_enable_check,$(BLOCK)_eco)

# The ECO's stages as built, with the frozen flow and the kit update under
# them, checked for freshness without building them
ECO_PRODUCTS = eco_frozen:0_frozen.spef eco_replace:1_replace.odb eco_repair:2_repair.odb eco_route:3_route.odb \
               eco_hold:3_hold.odb eco_final:6_final.odb

eco-fresh: final-fresh kit-fresh
	@status=0; $(call fresh_lines,$(ECO_BUILD),$(SETTINGS),$(ECO_PRODUCTS)) \
	[ $$status -eq 0 ] || echo "own checks of $(BLOCK)_eco: the build is missing or stale, nothing was started; run make eco"; \
	exit $$status

eco-own-checks: eco-fresh
	@status=0; \
	for entry in $(ECO_OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "own check $$key: pass"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$key: FAIL, open in signoff/pending"; \
	  else echo "own check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

# The ECO from the frozen final database to GDS, its own checks, then the
# sign-off command on the ECO configuration, recorded in runs/signoff.csv
signoff-eco: eco
	@mkdir -p $(ECO_BUILD); if $(MAKE) --no-print-directory eco-own-checks; then s=0; else s=1; fi; echo $$s > $(ECO_BUILD)/own_checks.status
	@status=$$(cat $(ECO_BUILD)/own_checks.status); \
	$(SIGNOFF) run signoff/$(BLOCK)_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status
