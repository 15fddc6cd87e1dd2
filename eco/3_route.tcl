# ==============================================================================
# 3_route.tcl : global and detailed route of the ECO block
# ==============================================================================

source flow/setup.tcl
source flow/$block/route.tcl
source eco/setup.tcl
read_db $eco_dir/2_repair.odb
set top [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# The detailed router on this block rips up and routes again every regular
# net of each window in its first pass, whatever was changed, so a route of
# the changed nets alone costs as much as a full one and meets the kept wires
# of their neighbours as fixed obstacles (run eco-1). Every signal net
# therefore loses its wires and is routed again from new global guides, as in
# the frozen flow, with the same layers, adjustments and fill. Macros, ports,
# pins and the special wires of the supply grid stay as they are.
set changed_cells 0
foreach inst [$top getInsts] { if {[is_changed $inst]} { incr changed_cells } }
set destroyed 0
foreach net [$top getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    $net clearGuides
}
puts "eco route: $changed_cells changed cells, $destroyed signal wires destroyed"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file [report_file 3_route_congestion.rpt] -verbose
set global_seconds [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(THREADS)}]
set detailed_start [clock seconds]
set categories [lmap category [$top getMarkerCategories] { $category getName }]
detailed_route -output_drc [report_file 3_route_drc.rpt] -droute_end_iter $route_iterations -verbose 1
set detailed_seconds [expr {[clock seconds] - $detailed_start}]

# Markers that the router leaves are counted and the database is kept, so
# that the sign-off routing and DRC checks judge them on a complete block
set violations 0
foreach category [$top getMarkerCategories] {
    if {[$category getName] ni $categories} { incr violations [$category getMarkerCount] }
}
if {$violations} { puts "WARNING: detailed route left $violations violations, see [report_file 3_route_drc.rpt]" }

set antenna_violations [check_antennas -report_file [report_file 3_route_antennas.txt]]
if {$antenna_violations} { error "$antenna_violations nets break an antenna rule after the ECO route" }
if {![design_is_routed]} { error "nets are left unrouted" }

set report [open [report_file 3_route.txt] w]
puts $report "changed cells          $changed_cells"
puts $report "signal wires destroyed $destroyed"
puts $report "router violations      $violations"
puts $report "antenna violations     $antenna_violations"
puts $report "global route           $global_seconds s"
puts $report "detailed route         $detailed_seconds s"
puts $report "stage                  [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat [report_file 3_route.txt]]

save_eco_stage 3_route.odb
