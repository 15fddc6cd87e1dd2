# ==============================================================================
# place.tcl : orc_cache placement settings and stage reports
# ==============================================================================

set place_density 0.62

# Repair works to 120 ps above zero, so the range compare, the 64-bit add and
# the count loop keep the 10% of the period that the kit update will take
set setup_margin  120
set port_buffer   BUFx4_ASAP7_75t_L

# Worst setup path reported for each pipeline stage, by endpoint pattern
set stage_endpoints {
    "t   R1 header"           {u_lookup.r1_*/D}
    "t+1 tag read"            {u_tag_ram*u_macro/addr_in* u_tag_ram*u_macro/ce_in}
    "t+2 R3 tag compare"      {u_lookup.r3_*/D}
    "t+3 line read, R4"       {u_line_ram*u_macro/addr_in* u_lookup.r4_*/D}
    "t+4 R5 range compare"    {u_lookup.r5_*/D u_lookup.match_*/D}
    "t+4 landing, count read" {u_landing_ram*u_macro/addr_in* u_count_ram*u_macro/raddr_in*}
    "t+5 R6 landing select"   {u_address.r6_*/D}
    "t+6 R7 64-bit add"       {u_address.r7_address*/D}
    "t+6 count loop"          {u_address.forward_*/D u_count_ram*u_macro/wdata_in*}
    "t+6 R7 all"              {u_address.r7_*/D}
    "t+7 R8 assembly"         {u_address.r8_*/D}
    "t+8 R9 output"           {u_address.r9_*/D}
}

# The tree, global route and route repair stages repair setup to zero, which
# gave these three stages back most of the margin that placement had made:
# run signoff-2 ended with the range compare at 103.9 ps and the 64-bit add
# at 64.9 ps (the add read 151.3 ps after the tree and 39.3 ps at global
# route). Their registers and macros repair with the guard added to their
# setup uncertainty, so that they keep the plan's 118 ps at the slow corner.
set guarded_stages {"t+4 R5 range compare" "t+6 R7 64-bit add" "t+6 count loop"}
set stage_guard    120

# The SDC's clock uncertainty, which the stage and hold guards restore
set setup_uncertainty 35
set hold_uncertainty  8

set tie_low_pin  TIELOx1_ASAP7_75t_L/L
set tie_high_pin TIEHIx1_ASAP7_75t_L/H
