# ==============================================================================
# synth.tcl : orc_cache synthesis settings
# ==============================================================================

set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load   3.9

# The default ABC script left 18-gate ripple carries in the count update; two
# rounds of SOP balancing took 160 ps off that stage for 4% more cell area
set abc_script flow/abc.script
