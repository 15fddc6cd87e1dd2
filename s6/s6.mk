# ==============================================================================
# s6.mk : six-slot derivative orc_cache_s6, sources and flow
# ==============================================================================

S6_BLOCK := orc_cache_s6
S6_BUILD := build/$(S6_BLOCK)
S6_SRC   := $(S6_BUILD)/src

.PHONY: s6-fresh s6-src s6-flow s6-early s6-banned s6-own-checks signoff-s6 release-s6 views-s6 model-accuracy-s6 ci-s6

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The frozen sources with the release 1.1 patches, then the derivative's own
S6_PATCHES    = $(ECO2_PATCHES) s6/rtl.patch $(wildcard s6/tb.patch s6/model.patch)
S6_SRC_INPUTS = $(S6_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.txt tb/models/*.v)) model/pipeline.m model/messages.m

$(S6_BUILD)/stamps/s6_src: FORCE
	@flow/stamp.sh $@ "" $(S6_SRC_INPUTS)

$(S6_SRC)/patched: $(S6_BUILD)/stamps/s6_src
	@rm -rf $(S6_SRC) && mkdir -p $(S6_SRC)
	@cp -r rtl tb model $(S6_SRC)/
	@for patch in $(S6_PATCHES); do \
	  patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(S6_SRC) < $$patch || \
	    { echo "s6: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "s6: patched copy in $(S6_SRC)"

s6-src: $(S6_SRC)/patched

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The frozen flow's stages with the derivative's settings. Its stamps also
# hold the frozen block's settings, which it reads, and the kit update's views.
S6_FLOW_INPUTS = $(sort $(wildcard flow/orc_cache/*.tcl)) eco/kit_update.tcl $(KIT_FILES)
S6_MAKE        = $(MAKE) --no-print-directory BLOCK=$(S6_BLOCK) DESIGN_TOP=orc_cache SLOTS=6 RTL_DIR=$(S6_SRC)/rtl BLOCK_INPUTS="$(S6_FLOW_INPUTS)"
S6_STAGES      = synth floorplan pdn global_place place scan cts global_route route repair final gds picture \
                 check-floorplan ci-floorplan routed-picture
S6_CHECKS      = final-floorplan final-slvt-share scan-shift

$(addprefix s6-,$(S6_STAGES)): s6-%: $(S6_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6_MAKE) $*

# Own checks on the final database build nothing (s6-fresh below)
$(addprefix s6-,$(S6_CHECKS)): s6-%: s6-fresh
	@$(S6_MAKE) $*

s6-flow: s6-gds

# Constraints and taps of the placed derivative
s6-early: $(S6_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6_MAKE) $(S6_BUILD)/3_global_place.odb
	$(SIGNOFF) run signoff/$(S6_BLOCK).toml --early $(S6_BUILD)/3_global_place.odb --out build/signoff/s6_early

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

# The derivative's patched copy and stages as built, and the kit update's
# views, checked for freshness without building them
s6-fresh: kit-fresh
	@flow/stamp.sh --check $(S6_BUILD)/stamps/s6_src $(S6_SRC)/patched "" $(S6_SRC_INPUTS)
	@$(S6_MAKE) final-fresh

# No cell that the kit update bans, in the final database
s6-banned: s6-fresh
	CHECK_DB=$(S6_BUILD)/6_final.odb BANNED=$(KIT_DIR)/banned.txt $(OPENROAD_RUN) scripts/check_banned.tcl

# A failing one whose name stands as a key in signoff/pending is open and does
# not stop the target. The bench fragment adds its checks to S6_OWN_CHECKS.
S6_OWN_CHECKS += s6-final-floorplan:s6_floorplan s6-final-slvt-share:s6_slvt_share s6-scan-shift:s6_scan_shift \
                 s6-banned:s6_banned s6-scan-enable:s6_scan_enable

s6-scan-enable: s6-fresh
	$(call scan_enable_check,orc_cache_s6)

s6-own-checks: s6-fresh
	@status=0; \
	for entry in $(S6_OWN_CHECKS); do \
	  target=$${entry%%:*}; key=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target; then echo "own check $$key: pass"; \
	  elif grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$key: FAIL, open in signoff/pending"; \
	  else echo "own check $$key: FAIL"; status=1; fi; \
	done; \
	exit $$status

signoff-s6: s6-gds
	@mkdir -p $(S6_BUILD); if $(MAKE) --no-print-directory s6-own-checks; then s=0; else s=1; fi; echo $$s > $(S6_BUILD)/own_checks.status
	@status=$$(cat $(S6_BUILD)/own_checks.status); \
	$(SIGNOFF) run signoff/$(S6_BLOCK).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

release-s6:
	$(SIGNOFF) run signoff/$(S6_BLOCK).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_s6

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

views-s6:
	@$(S6_MAKE) view-files VIEW_DB=$(S6_BUILD)/6_final.odb VIEW_RULES=$(ECO_RULES)

model-accuracy-s6:
	@$(S6_MAKE) model-accuracy-files VIEW_DB=$(S6_BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The derivative's flow through global placement, its floorplan check and the
# early sign-off
ci-s6: $(S6_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6_MAKE) ci-floorplan
	$(SIGNOFF) run signoff/$(S6_BLOCK).toml --early $(S6_BUILD)/3_global_place.odb --out build/signoff/s6_early

CI_TARGETS += ci-s6
