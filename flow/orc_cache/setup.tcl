# ==============================================================================
# setup.tcl : orc_cache settings by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_top    orc_cache
set slots         [expr {[info exists ::env(SLOTS)] ? $::env(SLOTS) : 8}]
set rtl_dir       [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files     [lsort [glob -nocomplain $rtl_dir/*.sv]]
set func_sdc      constraints/func.sdc
set shift_sdc     constraints/shift.sdc
set clock_period  1176
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
set signal_layers M2-M7
set clock_layers  M4-M7

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Flops without a scan twin and latches stay out, as do the xp and x1p sizes that
# the kit bars. Synthesis also leaves out scan flops, which the flow swaps in
# later, and clock gates, which the RTL instantiates.
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDFL*}
set dont_use_synth [concat $dont_use_place SDF* ICG*]

# Synthesis maps to LVT alone. Placement repair may swap to SLVT, held to the limit below.
set synth_vts  {L}
set place_vts  {L R SL}
set slvt_limit 32.0
