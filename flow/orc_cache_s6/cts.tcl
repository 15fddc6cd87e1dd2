# ==============================================================================
# cts.tcl : orc_cache_s6 clock tree settings
# ==============================================================================

source flow/orc_cache/cts.tcl

# The port-register pass also takes the last register of each chain, which
# drives scan_out in functional mode and counts in sign-off's port skew
set port_pass_skipped {^(clk|apb_clk|scan_en|scan_in.*)$}

# The scan reorder after the pass puts other registers at the chain ends
set port_pass_after_scan 1
