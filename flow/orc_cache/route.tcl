# ==============================================================================
# route.tcl : orc_cache routing, fill and final settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router
set routing_adjustment {
    M2 0.50
    M3 0.30
    M4 0.25
    M5 0.20
    M6 0.20
    M7 0.20
}
set congestion_iterations 100

# Global route repairs hold with the tree's margin and guard, and slew with a
# margin for extracted wires. On nets of many branches extraction read up to
# 2.8 times the estimated slew in run signoff-1 (runs/scan_order_1.rst), which
# no margin covers, so the scan_en tree is designed with short leaves instead.
set route_hold_margin  10
set route_slew_margin  20
set route_cap_margin   10

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

set route_iterations 64

# Fill goes in before detailed routing, so that the router sees every cell.
# Each flavor's fill abuts cells of its own implant.
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# ------------------------------------------------------------------------------
# Route repair
# ------------------------------------------------------------------------------

# Repair on extracted wires keeps a little margin against sign-off's own
# extraction, which reads the same rules
set repair_setup_margin 5
set repair_hold_margin  5
set repair_slew_margin  5

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

set extraction_rules $kit_dir/rcx_patterns.rules
set physical_cells   {TAPCELL* FILLER* DECAP*}
