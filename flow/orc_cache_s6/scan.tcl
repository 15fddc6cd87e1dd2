# ==============================================================================
# scan.tcl : orc_cache_s6 scan chains, as the frozen block's
# ==============================================================================

source flow/orc_cache/scan.tcl

# A spare flop at a chain end would hold scan_out at 0 in functional mode
set chain_end_excluded {spare_*}
