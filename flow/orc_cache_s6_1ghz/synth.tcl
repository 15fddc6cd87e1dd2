# ==============================================================================
# synth.tcl : orc_cache_s6_1ghz synth settings, as the derivative's
# ==============================================================================

source flow/orc_cache_s6/synth.tcl
