# ==============================================================================
# setup.tcl : orc_cache_s6 settings on the kit update
# ==============================================================================

# The frozen block's design and cell settings at six slots
source flow/orc_cache/setup.tcl
set slots [expr {[info exists ::env(SLOTS)] ? $::env(SLOTS) : 6}]

# The kit update's Liberty from synthesis on, which holds no banned cell
source eco/kit_update.tcl
