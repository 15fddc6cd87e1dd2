# ==============================================================================
# 2_repair.tcl : timing and electrical repair with the updated kit
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/corner_report.tcl
source eco/setup.tcl
set ::clock_tree_built 1
open_eco_stage $eco_dir/1_replace.odb
set top [ord::get_db_block]

# scan_en stays free, so that shift paths keep their hold repair; its setup
# belongs to shift mode at 10 ns
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets whose wires the ECO kept take the frozen block's extraction with the
# updated rules. This stage does not extract itself, because extraction drops
# the router's patches from the wires that it saves. The replaced cells' nets
# have no wires yet and get the placement estimate at the updated layer RC,
# net by net, after the SPEF, because reading one clears every estimate.
estimate_parasitics -placement
read_spef -corner slow $eco_dir/0_frozen.spef
read_spef -corner fast $eco_dir/0_frozen.spef
set estimated 0
foreach net [$top getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} { error "net [$net getName] not found for its estimate" }
    est::estimate_parasitic_net $sta_net
    incr estimated
}
puts "placement estimate on $estimated nets without wires"

report_corners [report_file 2_repair_before_corners.txt]
report_placement $stage_endpoints [report_file 2_repair_before]
puts [exec cat [report_file 2_repair_before_corners.txt]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Without a slew margin the repair misses the scan_en tree's SE pins, whose
# slew grows along the extracted wires past the Liberty limit of 320 ps. Every
# net is routed again in stage 3, so slew takes the frozen flow's global route
# margin: at 10%, four inputs of the landing select read 324 to 356 ps on the
# extracted wires of trial eco-2. The hold margin covers the changed nets'
# move from estimate to extraction.
set eco_slew_margin 20
set eco_cap_margin  10
set eco_hold_margin 10
set placement [snapshot]
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

set locked [lock_unchanged $placement]
detailed_placement
unlock $locked
check_placement -verbose
set changes [mark_differences $placement]
global_route -end_incremental -congestion_report_file [report_file 2_repair_congestion.rpt]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_corners [report_file 2_repair_corners.txt]
report_placement $stage_endpoints [report_file 2_repair]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 2_repair_electrical.txt]

set report [open [report_file 2_repair.txt] w]
dict for {kind count} $changes { puts $report [format "%-16s %d" "changed $kind" $count] }
close $report
puts [exec cat [report_file 2_repair.txt] [report_file 2_repair_corners.txt] [report_file 2_repair_timing.txt]]

save_eco_stage 2_repair.odb
