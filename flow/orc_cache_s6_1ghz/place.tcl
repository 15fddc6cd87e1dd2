# ==============================================================================
# place.tcl : orc_cache_s6_1ghz placement settings
# ==============================================================================

source flow/orc_cache_s6/place.tcl

# The derivative repaired to 120 ps above zero for the kit update's wire
# capacitance, which this grade's views already hold. At 1 GHz the margin
# covers the difference between estimated and extracted wires alone.
set setup_margin 40
set stage_guard  20

# The allocator's line write ends at a line bank, which runs ahead of the
# registers that drive it, and it was the worst class of the derivative's
# final database timed at 1,000 ps (-116.8 ps to wd_in[47] of u_line_ram[3]).
# The landing select read +14.6 ps at the first trial's global route with no
# guard (design review, 1 GHz speed grade, G-6 and G-7). Both are guarded.
dict set stage_endpoints "line write" {u_line_ram*u_macro/wd_in* u_line_ram*u_macro/we_in}
lappend guarded_stages "t+5 R6 landing select" "line write"

# Reported without a guard: classes whose worst endpoints lay within 5 ps of
# zero at the first trial's global route (review G-1)
dict set stage_endpoints "clock gate enables" {*/ENA}
dict set stage_endpoints "valid bits"         {u_line_manager.way_valid*/D}
dict set stage_endpoints "LRU order"          {u_line_manager.set_state*set_order*/D}
dict set stage_endpoints "event counters"     {u_apb_regs.event_counter*/D}
