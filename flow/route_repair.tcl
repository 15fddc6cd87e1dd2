# ==============================================================================
# route_repair.tcl : timing repair on extracted wires of the routed block
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/corner_report.tcl
source flow/$block/route.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR); file mkdir $build_dir/reports }
set ::clock_tree_built 1
open_stage 5_2_route.odb {slow fast}
set top [ord::get_db_block]

# scan_en stays free, so that shift paths keep their hold repair; its setup
# belongs to shift mode at 10 ns
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

# One read for each corner, or the fast corner keeps the slow one's annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_3_repair_before.spef
read_spef -corner slow $build_dir/5_3_repair_before.spef
read_spef -corner fast $build_dir/5_3_repair_before.spef
report_corners [report_file 5_3_repair_before_corners.txt]
puts [exec cat [report_file 5_3_repair_before_corners.txt]]

# Each cell's master before the Vt swaps
set before {}
foreach inst [$top getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Guarded stages by threshold voltage
# ------------------------------------------------------------------------------

# The guarded stages can lose part of their margin from global route to the
# extracted wires (the 64-bit add went from 124.9 to 106.1 ps in run
# signoff-4). Every LVT cell on a path below the stage guard is swapped to its
# SLVT twin, which keeps footprint and pins, while its own hold slack stays
# above the guard. The hold step below runs after it.
proc faster_master {master} {
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} { return NULL }
    [ord::get_db] findMaster $name
}
set stage_vt_passes     4
set stage_vt_hold_guard 15
set stage_vt_swaps      0
stage_guard 1
for {set pass 1} {$pass <= $stage_vt_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Paths are read whole before any other timing query, which would free them
    set candidates {}
    foreach path $paths {
        lappend candidates [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    }
    set chosen {}
    foreach pins $candidates {
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[faster_master [$inst getMaster]] eq "NULL" || [get_property $pin slack_min] < $stage_vt_hold_guard} continue
            dict set chosen [$inst getName] $inst
        }
    }
    dict for {name inst} $chosen { $inst swapMaster [faster_master [$inst getMaster]] }
    incr stage_vt_swaps [dict size $chosen]
    puts [format "guarded stages by Vt, pass %d: %d cells to SLVT, guarded setup %.1f ps, hold %.1f ps" $pass \
        [dict size $chosen] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {![dict size $chosen]} break
}
stage_guard 0

# ------------------------------------------------------------------------------
# Hold by threshold voltage
# ------------------------------------------------------------------------------

# On this database the detailed router takes every net again from its guide,
# whatever was changed, so a repair that adds or moves cells costs a full
# route. Hold misses are mended first by swapping LVT cells on their paths to
# RVT, which keeps footprint and pins, so that no wire changes. A cell is
# swapped only while its own setup slack stays above the guard, read with the
# stage guard on, so that the guarded stages keep the plan's margin.
proc slower_master {master} {
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} name]} { return NULL }
    [ord::get_db] findMaster $name
}
set vt_passes      8
set vt_setup_guard 30
set vt_swaps       0
stage_guard 1
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $repair_hold_margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Paths are read whole before any other timing query, which would free them
    set candidates {}
    foreach path $paths {
        lappend candidates [lmap point [lreverse [get_property $path points]] { get_full_name [get_property $point pin] }]
    }
    set chosen {}
    foreach pins $candidates {
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[slower_master [$inst getMaster]] eq "NULL" || [get_property $pin slack_max] < $vt_setup_guard} continue
            dict set chosen [$inst getName] $inst
            break
        }
    }
    set swapped 0
    dict for {name inst} $chosen {
        $inst swapMaster [slower_master [$inst getMaster]]
        incr swapped
    }
    incr vt_swaps $swapped
    puts [format "hold by Vt, pass %d: %d cells to RVT, hold %.1f ps, setup %.1f ps" $pass $swapped \
        [sta::worst_slack -min] [sta::worst_slack -max]]
    if {!$swapped} break
}
stage_guard 0
report_corners [report_file 5_3_repair_vt_corners.txt]

# A clean block is kept as it is, since each detailed route of this block
# takes tens of minutes however small the change
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
    set report [open [report_file 5_3_repair.txt] w]
    puts $report [format "no routed repair: setup %.1f ps, hold %.1f ps, no slew or capacitance miss on extracted wires" \
        $setup_slack $hold_slack]
    puts $report "cells swapped to SLVT $stage_vt_swaps"
    puts $report "cells swapped to RVT $vt_swaps"
    close $report
    puts [exec cat [report_file 5_3_repair.txt]]

    # Extraction dropped every wire's patches from this session's database, so
    # the swaps go to a list that flow/route_repair_save.tcl applies to the
    # routed database as it was written
    set swaps [open [report_file 5_3_repair_swaps.txt] w]
    foreach inst [$top getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            puts $swaps [list $name [[$inst getMaster] getName]]
        }
    }
    close $swaps
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, before the repair, to
# find what it changed
proc net_pins {net} { lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }] }
set before {}
foreach inst [$top getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$top getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# The fill is recorded before it is removed. A new fill of free choice put
# decap cells where filler cells had been, over routed M1, and the router's
# first pass then met 494,000 violations.
set start [clock seconds]
set fills {}
foreach inst [$top getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lappend fills [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
stage_guard 1
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
stage_guard 0
repair_timing -hold -hold_margin $repair_hold_margin

# Unchanged cells are locked while the new and resized ones are legalized, so
# that no other net loses its wires
set locked {}
foreach inst [$top getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The wires of every net on a new, resized or moved cell, and of every net
# whose pins changed, are routed again
set changed_cells 0
set changed_nets {}
foreach net [$top getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set changed_nets $name $net }
}
foreach inst [$top getInsts] {
    set name [$inst getName]
    if {[string match {*FILLER*} [[$inst getMaster] getName]] || [string match {*DECAP*} [[$inst getMaster] getName]]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr changed_cells
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route repair: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file [report_file 5_3_repair_congestion.rpt]

# Old fill that no cell overlaps goes back where it was, and the sites left
# free by moved or removed cells take one-site filler cells, which draw nothing
# on M1 but the rails. The detailed placer's own fill would not see the cells
# put back.
set row_cells {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $fills {
    lassign $fill name master x y orient
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $row_cells $y]} {
        foreach span [dict get $row_cells $y] {
            if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} { set free 0; break }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $top $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend row_cells $y [list $x $x_end]
    incr restored
}
set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
set added 0
foreach row [$top getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    set row_end [expr {$x + [$row getSiteCount] * $site_width}]
    set spans [expr {[dict exists $row_cells $y] ? [lsort -integer -index 0 [dict get $row_cells $y]] : {}}]
    lappend spans [list $row_end $row_end]
    foreach span $spans {
        lassign $span span_start span_end
        for {} {$x + $site_width <= min($span_start, $row_end)} {incr x $site_width} {
            set inst [odb::dbInst_create $top $filler "FILLER_repair_$added"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr added
        }
        set x [expr {max($x, $span_end)}]
    }
}
puts "route repair: [llength $fills] fill cells before, $restored put back, $added one-site filler cells added"
global_connect
check_placement -verbose
check_supplies

set_thread_count $::env(ROUTE_THREADS)
set categories [lmap category [$top getMarkerCategories] { $category getName }]
detailed_route -output_drc [report_file 5_3_repair_drc.rpt] -droute_end_iter $route_iterations -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set violations 0
foreach category [$top getMarkerCategories] {
    if {[$category getName] ni $categories} { incr violations [$category getMarkerCount] }
}
if {$violations} { puts "WARNING: the route repair left $violations violations, see [report_file 5_3_repair_drc.rpt]" }
set antenna_violations [check_antennas -report_file [report_file 5_3_repair_antennas.txt]]
if {$antenna_violations} { error "$antenna_violations nets break an antenna rule after the route repair" }
if {![design_is_routed]} { error "nets are left unrouted" }

set report [open [report_file 5_3_repair.txt] w]
puts $report "cells new, resized or moved $changed_cells"
puts $report "stage time [expr {[clock seconds] - $start}] s"
puts $report "nets routed again [dict size $changed_nets]"
puts $report "router violations $violations"
puts $report "antenna violations $antenna_violations"
close $report

save_stage 5_3_repair.odb
