# ==============================================================================
# cts.tcl : orc_cache_s6 clock tree settings
# ==============================================================================

source flow/orc_cache/cts.tcl

# The port-register pass also takes the last register of each chain, which
# drives scan_out in functional mode and counts in sign-off's port skew
set port_pass_skipped {^(clk|apb_clk|scan_en|scan_in.*)$}

# The count banks run with the mean of the registers that drive them at FF, as
# the tag banks do. Clocked no earlier than the latest of them at SS, as in the
# frozen block, they took the write data's hold repair onto the byte-count
# loop, whose worst path at the global route of run s6-3 carried nine hold
# buffers.
set macro_clock_groups {
    tag     u_tag_ram*      0   fast  mean
    range   u_line_ram*     40  fast  mean
    landing u_landing_ram*  40  fast  mean
    count   u_count_ram*    0   fast  mean
}

# The scan reorder after the pass puts other registers at the chain ends
set port_pass_after_scan 1
