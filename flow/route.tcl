# ==============================================================================
# route.tcl : fill and detailed route along the global guides
# ==============================================================================

source flow/setup.tcl
source flow/$block/route.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR); file mkdir $build_dir/reports }
open_stage 5_1_global_route.odb
set top [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
set categories [lmap category [$top getMarkerCategories] { $category getName }]
detailed_route -output_drc [report_file 5_2_route_drc.rpt] -droute_end_iter $route_iterations -verbose 1

# Markers that the router leaves are counted and the database is kept, so
# that the sign-off routing and DRC checks judge them on a complete block
set violations 0
foreach category [$top getMarkerCategories] {
    if {[$category getName] ni $categories} { incr violations [$category getMarkerCount] }
}
if {$violations} { puts "WARNING: detailed route left $violations violations, see [report_file 5_2_route_drc.rpt]" }

set antenna_violations [check_antennas -report_file [report_file 5_2_antennas.txt]]
if {$antenna_violations} { error "$antenna_violations nets break an antenna rule after detailed route" }
if {![design_is_routed]} { error "nets are left unrouted" }

set report [open [report_file 5_2_route.txt] w]
puts $report "router violations $violations"
puts $report "antenna violations $antenna_violations"
close $report

save_stage 5_2_route.odb
