# ==============================================================================
# cts.tcl : orc_cache clock tree, macro clocks and post-tree repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer  M5
set clock_ndr_layers  {M4 M5 M6 M7}

# A clock gate of more registers than this is split by location into clones,
# because the tree builder gives a wide gated branch up to 150 ps of skew
set clock_gate_fanout 48

# Registers and gates farther than the reach from their tree driver get a
# buffer for each cluster of the span, so that no clock pin ends a long leaf
set leaf_split_buffer BUFx8_ASAP7_75t_L
set leaf_reach        35.0
set leaf_span         30.0

# Registers are balanced up to the upper quartile of their clock's arrival at
# the slow corner, within the tolerance: early leaf drivers get delay buffers.
# The tree builder's late branches stay as built.
set balance_buffer     BUFx2_ASAP7_75t_L
set balance_percentile 0.75
set balance_tolerance  12
set balance_passes     4

# Port registers: sign-off's window is 5% of the period (58.8 ps) about their
# mean at every corner. The tree keeps them within about half of it at the
# slow corner, which leaves the rest for routing and extraction; a clock gate
# above them may take a tap this far away.
set port_skew_target 30.0
set port_gate_reach  60.0
set port_passes      4

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

# Each group runs ahead of the registers that drive its inputs: pattern,
# offset in ps, the corner it is set at and whether it counts from their mean
# or their latest arrival. A flop beside a macro input launches 29 ps after its
# clock at FF, and the input holds 50 ps plus 8 ps of uncertainty, so the range
# and landing banks run 29 ps ahead plus 11 ps for local skew, at FF where hold
# binds. Their read stages gain the same. The tag banks hold with 45 ps to
# spare and take no offset. The count banks run no earlier than the latest
# register that drives them at SS, because the byte-count loop ends at their
# write data and must keep 118 ps of setup slack; their inputs that then miss
# hold get buffers instead.
set macro_clock_groups {
    tag     u_tag_ram*      0   fast  mean
    range   u_line_ram*     40  fast  mean
    landing u_landing_ram*  40  fast  mean
    count   u_count_ram*    0   slow  latest
}

# A macro clock pin loads 25 fF, so each cluster of pins gets a strong buffer,
# tapped from the ungated tree within reach and padded up to its target
set macro_clock_buffer    BUFx12f_ASAP7_75t_L
set macro_clock_delay     40.0
set macro_clock_reach     100.0
set macro_pin_cluster     25.0
set macro_clock_passes    3
set macro_clock_tolerance 8

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold keeps a margin for the difference between estimated and extracted wires.
# In run signoff-1 that difference at FF had a 95th percentile of 7 ps at
# register inputs, 12.5 ps behind input ports and 29 ps at macro inputs, whose
# clock pins and the port registers get a guard on top (runs/hold_gap_1.rst).
set setup_margin     0
set hold_margin      10
set macro_hold_guard 20
set port_hold_guard  10
