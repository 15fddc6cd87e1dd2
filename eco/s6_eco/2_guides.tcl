# ==============================================================================
# 2_guides.tcl : spare cone wired, changed nets globally routed
# ==============================================================================

source flow/setup.tcl
source flow/$block/route.tcl
source eco/s6_eco/setup.tcl
source eco/s6_eco/connect.tcl
set ::clock_tree_built 1
open_eco_stage $start_db
set top [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Cone and global route
# ------------------------------------------------------------------------------

# The incremental global route starts before the cone is wired, so that it
# routes exactly the nets whose pins change. Fill stays, since every cell keeps
# its place.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set touched [connect_fault $eco_dir/reports]
set destroyed 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -end_incremental -congestion_report_file [report_file 2_guides_congestion.rpt]
set global_seconds [expr {[clock seconds] - $start}]
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set report [open [report_file 2_guides.txt] w]
puts $report "cluster                $fault_cluster"
puts $report "nets touched           [llength $touched]"
puts $report "signal wires destroyed $destroyed"
puts $report "global route           $global_seconds s"
close $report
puts [exec cat [report_file 2_guides.txt]]

save_eco_stage 2_guides.odb
