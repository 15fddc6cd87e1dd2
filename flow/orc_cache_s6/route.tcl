# ==============================================================================
# route.tcl : orc_cache_s6 routing settings on the kit update
# ==============================================================================

source flow/orc_cache/route.tcl

# Wire RC and extraction rules of the kit update
source eco/kit_update.tcl

# The landing select crosses the row, and in run s6-4 one of its nets left the
# route at 337 ps of slew, 80 um from an AO22x1. The route repair's buffer
# there made its incremental route stop on checkConnectivity, so the global
# route repairs slew with a wider margin, and the route repair holds the
# specification's 8% below the limit.
set route_slew_margin  35
set repair_slew_margin 8
