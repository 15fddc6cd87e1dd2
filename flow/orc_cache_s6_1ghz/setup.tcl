# ==============================================================================
# setup.tcl : orc_cache_s6_1ghz settings at a 1 GHz core clock
# ==============================================================================

# The derivative's design, cells and kit update views
source flow/orc_cache_s6/setup.tcl

# The constraint files take the core period from CORE_PERIOD
set clock_period 1000
set ::env(CORE_PERIOD) $clock_period
