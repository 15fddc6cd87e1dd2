# ==============================================================================
# route.tcl : orc_cache_s6 routing settings on the kit update
# ==============================================================================

source flow/orc_cache/route.tcl

# Wire RC and extraction rules of the kit update
source eco/kit_update.tcl
