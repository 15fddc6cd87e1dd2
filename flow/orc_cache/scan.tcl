# ==============================================================================
# scan.tcl : orc_cache scan chains by clock
# ==============================================================================

# Chain indices of scan_in and scan_out for each clock
set scan_chains {
    clk     {0 1 2 3 4 5 6 7}
    apb_clk {8}
}
set scan_in_port  scan_in
set scan_out_port scan_out

# First register of every orc_sync instance, by its RTL name. A chain that ended
# there would put a synchronizer's first stage on a port.
set sync_first_stage {*.first_stage$*}

# Scan flops and the cells that pass a clock or scan_en on unchanged
set scan_flop_pattern   {SDFH*}
set clock_gate_pattern  {ICG*}
set clock_buffer_pattern {BUF*}
