# ==============================================================================
# scan.tcl : orc_cache_s6_1ghz scan settings
# ==============================================================================

source flow/orc_cache_s6/scan.tcl

# The last register of a chain drives scan_out in functional mode and counts
# as a port register in sign-off's port skew, so the tree's second port pass
# moves its clock gate. After the first trial's leaf reorder six chains ended
# on R3 to R6 or set-state registers, and the pass moved a set-state gate
# 21.9 ps earlier (design review, 1 GHz speed grade, G-5). These stay off the
# chain ends.
lappend chain_end_excluded u_lookup.r3_* u_lookup.r4_* u_lookup.r5_* u_lookup.match_* \
    u_address.r6_* u_line_manager.set_state*

# The chain's tail is moved from the port buffer that serves scan_out alone,
# never from a repair buffer that the old last flop's logic shares
set tail_stops_at_shared 1
