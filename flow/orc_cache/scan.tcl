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

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Levels from the SE pins up: buffer, most loads, largest half perimeter of
# the loads in um, and how far each buffer is pulled from its loads toward the
# port. On the routed block of run signoff-1 the SE slew was up to 2.8 times
# its placement estimate on nets of 60 to 100 loads and within 1.6 times below
# 40, so a leaf takes at most 24 pins. The spine buffers sit a third of the
# way to the port, so that no net from the port spans the block.
set scan_enable_levels {
    leaf    BUFx4f_ASAP7_75t_L    24   25  0.0
    region  BUFx8_ASAP7_75t_L      8   50  0.0
    trunk   BUFx12f_ASAP7_75t_L    6  110  0.0
    spine   BUFx16f_ASAP7_75t_L    4  240  0.35
}
set scan_enable_root        BUFx16f_ASAP7_75t_L
set scan_enable_root_fanout 4
