# ==============================================================================
# cts.tcl : orc_cache_s6_1ghz clock tree settings
# ==============================================================================

source flow/orc_cache_s6/cts.tcl

# Port registers: sign-off's window is 5% of the period (50 ps)
set port_skew_target 25.0
