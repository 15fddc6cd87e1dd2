# ==============================================================================
# 1_replace.tcl : banned cells replaced by permitted equivalents
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source eco/setup.tcl
source eco/cell_map.tcl
read_db $frozen_dir/6_final.odb
set top [ord::get_db_block]
set db  [ord::get_db]

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

set banned [banned_masters]
foreach master $banned {
    if {![regexp $banned_pattern $master]} { error "banned cell $master has no function in the replacement table" }
}

proc count_banned {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::banned} { dict incr counts $master }
    }
    return $counts
}

set before [count_banned]

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# Fill goes first, so that the new cells find room beside the old places.
# The global router follows the edits from here, so that the new nets get
# guides: it routes only nets that change in its own session.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set placement [snapshot]

set site_width [[[lindex [$top getRows] 0] getSite] getWidth]
set replaced 0
set added    0
foreach inst [$top getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    # Nets on the old pins, then the old cell goes. Their wires end on pins
    # that no longer exist, so they go too and are routed again.
    set nets {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$pin getNet]
        dict set nets [[$pin getMTerm] getName] $net
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    odb::dbInst_destroy $inst

    # New cells side by side from the old place, joined by new nets
    set index 0
    foreach cell [replacement_cells $master] {
        lassign $cell new_master connections
        set lib_cell [$db findMaster $new_master]
        if {$lib_cell eq "NULL"} { error "no master $new_master" }
        set new [odb::dbInst_create $top $lib_cell ${name}_eco[incr index]]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        mark_changed $new
        set x [expr {$x + [$lib_cell getWidth]}]
        incr added

        foreach {pin symbol} $connections {
            if {![dict exists $nets $symbol] || [dict get $nets $symbol] eq "NULL"} {
                set net [odb::dbNet_create $top ${name}_eco_$symbol]
                if {$net eq "NULL"} { error "net ${name}_eco_$symbol exists" }
                dict set nets $symbol $net
            }
            set net [dict get $nets $symbol]
            mark_changed $net
            [$new findITerm $pin] connect $net
        }
    }
    incr replaced
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set locked [lock_unchanged $placement]
detailed_placement
unlock $locked
check_placement -verbose
check_supplies
set changes [mark_differences $placement]
global_route -end_incremental -congestion_report_file [report_file 1_replace_congestion.rpt]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set after [count_banned]
set report [open [report_file 1_replace.txt] w]
puts $report [format "%-24s %8s %8s" "banned cell" before after]
foreach master [lsort [dict keys $before]] {
    puts $report [format "%-24s %8d %8d" $master [dict get $before $master] [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]]
}
puts $report [format "%-24s %8d %8d" total [tcl::mathop::+ 0 {*}[dict values $before]] [tcl::mathop::+ 0 {*}[dict values $after]]]
puts $report ""
puts $report "cells replaced   $replaced"
puts $report "cells added      $added"
dict for {kind count} $changes { puts $report [format "%-16s %d" "changed $kind" $count] }
close $report
puts [exec cat [report_file 1_replace.txt]]
if {[dict size $after]} { error "banned cells remain after the replacement" }

save_eco_stage 1_replace.odb
