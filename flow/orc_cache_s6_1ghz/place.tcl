# ==============================================================================
# place.tcl : orc_cache_s6_1ghz placement settings
# ==============================================================================

source flow/orc_cache_s6/place.tcl

# The derivative repaired to 120 ps above zero for the kit update's wire
# capacitance, which this grade's views already hold. At 1 GHz the margin
# covers the difference between estimated and extracted wires alone.
set setup_margin 40
set stage_guard  20
