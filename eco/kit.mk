# ==============================================================================
# kit.mk : kit update views and the ECO's own checks
# ==============================================================================

KIT_DIR      := build/kit_update
KIT_SETTINGS  = FLOW_HOME=$(FLOW_HOME)
ECO_DB       ?= build/orc_cache_eco/6_final.odb
FROZEN_DB    ?= build/orc_cache/6_final.odb
PYTHON_EXE   ?= python3
OPENROAD     ?= openroad

.PHONY: kit-update kit-fresh check-kit check-eco FORCE

# ------------------------------------------------------------------------------
# Updated views
# ------------------------------------------------------------------------------

# The script lists the installed files that it reads, and the stamp holds their
# hash with its own, so the views are written again only when one changes
$(KIT_DIR)/stamps/kit_update: FORCE
	@inputs=$$($(PYTHON_EXE) eco/kit_update.py --inputs) && \
	  flow/stamp.sh $@ "$(KIT_SETTINGS)" eco/kit_update.py $$inputs

$(KIT_DIR)/libs.txt: $(KIT_DIR)/stamps/kit_update
	$(PYTHON_EXE) eco/kit_update.py --out $(KIT_DIR)

kit-update: $(KIT_DIR)/libs.txt

FORCE:

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The views as built, checked for freshness without building them
kit-fresh:
	@inputs=$$($(PYTHON_EXE) eco/kit_update.py --inputs) && \
	  flow/stamp.sh --check $(KIT_DIR)/stamps/kit_update $(KIT_DIR)/libs.txt "$(KIT_SETTINGS)" eco/kit_update.py $$inputs || \
	  { echo "kit update: missing or stale, nothing was started; run make kit-update"; exit 1; }

check-kit: kit-fresh
	$(PYTHON_EXE) eco/check_kit.py --generated $(KIT_DIR)

# Banned instances, macro places and supply wiring of the ECO database
check-eco: kit-fresh
	ECO_DB=$(ECO_DB) FROZEN_DB=$(FROZEN_DB) BANNED=$(KIT_DIR)/banned.txt \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit eco/check_eco.tcl
