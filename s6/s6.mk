# ==============================================================================
# s6.mk : six-slot derivative orc_cache_s6, sources and flow
# ==============================================================================

S6_BLOCK := orc_cache_s6
S6_BUILD := build/$(S6_BLOCK)
S6_SRC   := $(S6_BUILD)/src

.PHONY: s6-src s6-flow s6-early s6-floorplan-check signoff-s6 release-s6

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
S6_FLOW_INPUTS = $(sort $(wildcard flow/orc_cache/*.tcl flow/orc_cache_s6/*.tcl)) eco/kit_update.tcl $(KIT_FILES)
S6_MAKE        = $(MAKE) --no-print-directory BLOCK=$(S6_BLOCK) SLOTS=6 RTL_DIR=$(S6_SRC)/rtl BLOCK_INPUTS="$(S6_FLOW_INPUTS)"
S6_STAGES      = synth floorplan pdn global_place place scan cts global_route route repair final gds picture \
                 check-floorplan ci-floorplan final-floorplan final-slvt-share scan-shift routed-picture

$(addprefix s6-,$(S6_STAGES)): s6-%: $(S6_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6_MAKE) $*

s6-flow: s6-gds

# Constraints and taps of the placed derivative
s6-early: $(S6_SRC)/patched $(KIT_DIR)/libs.txt
	@$(S6_MAKE) $(S6_BUILD)/3_global_place.odb
	$(SIGNOFF) run signoff/$(S6_BLOCK).toml --early $(S6_BUILD)/3_global_place.odb --out build/signoff/s6_early
