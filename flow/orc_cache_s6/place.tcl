# ==============================================================================
# place.tcl : orc_cache_s6 placement settings
# ==============================================================================

source flow/orc_cache/place.tcl

# The line manager's flop arrays, tied closely by their read and write logic,
# are packed to the target, which was 0.60 in the densest 10 um square at the
# frozen 0.62 against 0.12 on average (run s6-1). At 0.45 they stay compact
# under their clock gates. A fence of their own made global placement diverge,
# and a density cap over the north band spread each gated set so far that the
# global route added 206 ps to one gated branch at FF (runs/s6_1.rst).
set place_density 0.45

# Spare cells go in once global placement has spread the logic
set after_global_place flow/orc_cache_s6/spares.tcl

# Wire RC of the kit update
source eco/kit_update.tcl
