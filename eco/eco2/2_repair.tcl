# ==============================================================================
# 2_repair.tcl : timing and electrical repair of the new logic
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/corner_report.tcl
source eco/eco2/setup.tcl
set ::clock_tree_built 1
open_eco_stage $eco_dir/1_patch.odb
set top [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spreading
# ------------------------------------------------------------------------------

# The patch stage puts each new cell at the mean of its neighbours, and the
# legalizer only takes it to the nearest free site: 323 new cells came into
# one 10 um square of the channel between the middle macro row and the count
# banks, which then held 93% of its area in cells, against 0.62 to 0.81 in the
# kit update's densest squares. The detailed router met that square with
# thousands of shorts in every iteration (run eco2-1). The new cells are
# therefore spread once by global placement, every other cell locked, with
# four sites of padding each side in global placement and one in
# legalization; the densest square then holds 81% (runs/eco2_2.rst).
set spread_density 0.60
set spread_overflow 0.02
set spread_pad_global 4
set spread_pad_legal 1
remove_fillers
set locked {}
foreach inst [$top getInsts] {
    if {[is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_placement -skip_initial_place -skip_io -density $spread_density -overflow $spread_overflow \
    -pad_left $spread_pad_global -pad_right $spread_pad_global
# The padding also holds for the legalization after repair
foreach inst [marked_cells] { dpl::set_padding_inst $inst $spread_pad_legal $spread_pad_legal }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach net [marked_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# scan_en stays free, so that the new flops' shift paths get hold repair; its
# setup belongs to shift mode at 10 ns
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Kept nets take the kit update's extraction; nets without wires get the
# placement estimate net by net after it, because reading a SPEF clears every
# estimate
set start_spef [file rootname $start_db].spef
estimate_parasitics -placement
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
set estimated 0
foreach net [signal_nets] {
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} { error "net [$net getName] not found for its estimate" }
    est::estimate_parasitic_net $sta_net
    incr estimated
}
puts "placement estimate on $estimated nets without wires"

report_corners [report_file 2_repair_before_corners.txt]
puts [exec cat [report_file 2_repair_before_corners.txt]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only the new logic may change: every other cell and net is dont_touch, so
# that timing elsewhere stays that of the kit update. The hold margin covers
# the new nets' move from estimate to extraction, as in the kit update.
set eco_slew_margin 20
set eco_cap_margin  10
set eco_hold_margin 15
# Kept cells that a new net drives stay free, since a buffer can go in
# front of their pins only then
set kept_cells {}
foreach inst [$top getInsts] {
    if {[is_new $inst] || [[$inst getMaster] isFiller]} continue
    set fed 0
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        foreach other [[$pin getNet] getITerms] { if {[$other isOutputSignal] && [is_new [$other getInst]]} { set fed 1 } }
    }
    if {!$fed} { lappend kept_cells $inst }
}
# Register outputs that the cones read stay as they are too: each feeds one
# new pin, a leaf buffer or a single cone input
set kept_nets [lmap net [signal_nets] {
    set driver_new 0
    foreach pin [$net getITerms] { if {[$pin isOutputSignal] && [is_new [$pin getInst]]} { set driver_new 1 } }
    if {[is_new $net] && $driver_new} continue
    set net
}]
foreach inst $kept_cells { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }

set before_cells {}
foreach inst [$top getInsts] { dict set before_cells [$inst getName] 1 }
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $kept_cells { $inst setDoNotTouch 0 }
foreach net $kept_nets { $net setDoNotTouch 0 }

# Repair cells and their nets join the change marks
foreach inst [$top getInsts] {
    if {![dict exists $before_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        mark_new $inst
        foreach pin [$inst getITerms] { if {[$pin getNet] ne "NULL"} { mark_new [$pin getNet] } }
    }
}

set locked {}
foreach inst [$top getInsts] {
    if {[is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach net [marked_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_iterations 0 -allow_congestion -congestion_report_file [report_file 2_repair_congestion.rpt]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_corners [report_file 2_repair_corners.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 2_repair_electrical.txt]
set report [open [report_file 2_repair.txt] w]
set added 0
foreach inst [$top getInsts] {
    if {![dict exists $before_cells [$inst getName]] && ![[$inst getMaster] isFiller]} { incr added }
}
puts $report "repair cells added     $added"
puts $report "nets marked for route  [llength [marked_nets]]"
close $report
puts [exec cat [report_file 2_repair.txt] [report_file 2_repair_corners.txt]]

save_eco_stage 2_repair.odb
