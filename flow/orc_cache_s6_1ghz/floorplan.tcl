# ==============================================================================
# floorplan.tcl : orc_cache_s6_1ghz floorplan settings, as the derivative's
# ==============================================================================

source flow/orc_cache_s6/floorplan.tcl
