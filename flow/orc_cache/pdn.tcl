# ==============================================================================
# pdn.tcl : orc_cache power grid from M1 rails to M9 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Drop is worst where the small macros draw 7 to 9 uW/um2 (count strip, tags).
# The M6 pitch is half that of M5, because the drop at the macros' supply pins
# fell from 15.5 to 10.6 mV at the slow corner when it was halved. M5 at twice
# this pitch over the standard cells (run signoff-2) read 2.14% of static drop
# on VSS at the count strip's north edge, against 1.25% with this grid in run
# signoff-1, and routed no faster (runs/signoff_2.rst).
# Each VDD and VSS pair sits at minimum spacing on M1 to M7, and M8 and M9
# interleave the two nets evenly.
set rail_width 0.018
set rail_pitch 0.54
set m5_width   0.12
set m5_pitch   5.4
set m6_width   0.288
set m6_pitch   2.7
set m7_width   0.544
set m7_pitch   12.96
set m8_width   1.6
set m8_pitch   10.8
set m9_width   1.6
set m9_pitch   10.8

# V6 cuts need 45 nm of spacing and V8 cuts 57 nm, wider than the arrays
# that pdngen draws by default
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Core M5 straps cross every macro and drop onto its M4 supply pins
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
