# ==============================================================================
# place.tcl : orc_cache_s6 placement settings
# ==============================================================================

source flow/orc_cache/place.tcl

# The derivative's cells take a fifth of the free area, so a lower target
# spreads every cluster without crowding
set place_density 0.45

# Spare cells go in once global placement has spread the logic
set after_global_place flow/orc_cache_s6/spares.tcl

# Wire RC of the kit update
source eco/kit_update.tcl
