# ==============================================================================
# global_route.tcl : global route, repair on its parasitics, antennas
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/corner_report.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR); file mkdir $build_dir/reports }
set ::clock_tree_built 1
open_stage 4_2_cts.odb {slow fast}
set top [ord::get_db_block]

# scan_en stays free, so that shift paths keep their hold repair; its setup
# belongs to shift mode at 10 ns
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file [report_file 5_1_congestion.rpt] -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_design.rpt]
estimate_parasitics -global_routing

set before [llength [$top getInsts]]
puts "stage guard: [stage_guard 1] clock pins at $stage_guard ps"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
stage_guard 0
hold_guard $build_dir/reports/4_2_hold_guard.txt 1
repair_timing -hold -hold_margin $route_hold_margin
hold_guard $build_dir/reports/4_2_hold_guard.txt 0
set repair_buffers [expr {[llength [$top getInsts]] - $before}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_timing.rpt]
global_connect
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so a violation here means
# a changed kit; repair then needs a diode cell that the kit lacks
set antenna_violations [check_antennas -report_file [report_file 5_1_antennas.txt]]
if {$antenna_violations} { error "$antenna_violations nets break an antenna rule" }

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
report_placement $stage_endpoints [report_file 5_1_global_route]
report_corners [report_file 5_1_global_route_corners.txt]
report_clock_skew -scenes slow > [report_file 5_1_global_route_skew.txt]
report_clock_skew -scenes fast >> [report_file 5_1_global_route_skew.txt]
set area_report [open [report_file 5_1_global_route_area.txt] a]
puts $area_report "cells added by repair $repair_buffers"
close $area_report
puts [exec cat [report_file 5_1_global_route_corners.txt] [report_file 5_1_global_route_timing.txt] [report_file 5_1_global_route_area.txt]]

save_stage 5_1_global_route.odb
