# ==============================================================================
# place.tcl : design repair, timing repair and detailed placement
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/slvt_share.tcl
open_stage 3_global_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_tie_fanout [lindex [get_lib_pins */$tie_low_pin] 0]
repair_tie_fanout [lindex [get_lib_pins */$tie_high_pin] 0]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
set slvt_line [report_slvt_share [count_flavors [database_masters]] $slvt_limit]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_placement $stage_endpoints [report_file 3_place]
set area_report [open [report_file 3_place_area.txt] a]
puts $area_report $slvt_line
close $area_report
save_stage 3_place.odb
