# ==============================================================================
# route.tcl : orc_cache_s6_1ghz route settings, as the derivative's
# ==============================================================================

source flow/orc_cache_s6/route.tcl
