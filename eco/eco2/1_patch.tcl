# ==============================================================================
# 1_patch.tcl : changed registers' cones copied into the routed database
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/scan_order.tcl
source eco/eco2/setup.tcl
open_eco_stage $start_db
set top [ord::get_db_block]
set db  [ord::get_db]

# Database names escape the brackets of a bus bit
proc register_name {name} { regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" }

set flops {}
foreach inst [$top getInsts] {
    if {[string match $scan_order::scan_flop_pattern [[$inst getMaster] getName]]} {
        dict set flops [register_name [$inst getName]] $inst
    }
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The patch file names the resynthesized netlist's nets. A cone leaf is the
# output of a register that the database holds; every other net of a cone is
# made new. Gate and net names of the two netlists do not match, so the cone
# cells are named after the new netlist with a prefix.
set leaf_nets {}
set cone_nets {}
set new_cells {}
set new_flops {}
set old_nets  {}
set peers     {}
set changed_registers 0

proc eco_leaf {net kind owner where} {
    switch $kind {
        register {
            if {![dict exists $::flops $owner]} { error "cone leaf $net: no register $owner in the database" }
            set db_net [[[dict get $::flops $owner] findITerm [lindex $where 0]] getNet]
            if {$db_net eq "NULL"} { error "cone leaf $net: $owner has no net on [lindex $where 0]" }
            dict set ::leaf_nets $net $db_net
        }
        new_register {}
        default { error "cone leaf $net of kind $kind is not handled" }
    }
}

proc net_for {name} {
    if {[dict exists $::leaf_nets $name]} { return [dict get $::leaf_nets $name] }
    if {[dict exists $::cone_nets $name]} { return [dict get $::cone_nets $name] }
    set net [odb::dbNet_create $::top eco2_net$name]
    if {$net eq "NULL"} { error "net eco2_net$name exists" }
    mark_new $net
    dict set ::cone_nets $name $net
    return $net
}

proc eco_cell {name master connections} {
    set lib_cell [$::db findMaster $master]
    if {$lib_cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $::top $lib_cell eco2$name]
    if {$inst eq "NULL"} { error "cell eco2$name exists" }
    mark_new $inst
    lappend ::new_cells $inst
    foreach {pin net} $connections { [$inst findITerm $pin] connect [net_for $net] }
}

proc eco_root {register kind full_name d_net qn_net} {
    if {$kind eq "changed"} {
        if {![dict exists $::flops $register]} { error "changed register $register is not in the database" }
        set data [[dict get $::flops $register] findITerm D]
        set old [$data getNet]
        $data disconnect
        $data connect [net_for $d_net]
        if {$old ne "NULL"} { lappend ::old_nets $old }
        incr ::changed_registers
        return
    }
    set inst [odb::dbInst_create $::top [$::db findMaster $::new_flop_master] [string map {[ \\[ ] \\]} $full_name]]
    if {$inst eq "NULL"} { error "register $full_name exists" }
    mark_new $inst
    lappend ::new_flops $register $inst
    [$inst findITerm D] connect [net_for $d_net]
    [$inst findITerm QN] connect [net_for $qn_net]
}

proc eco_peers {register names} { dict set ::peers $register $names }

# New flops are the scan flop that synthesis's DFFHQNx1 is swapped for
set new_flop_master   SDFHx1_ASAP7_75t_L
set leaf_buffer_master BUFx2_ASAP7_75t_L
set placement [snapshot]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $patch_file
foreach net $old_nets { mark_new $net }

# A register output that the cones read gains one load only: where a cone
# has several loads on it, a buffer of its own drives them, so that the kept
# paths from that register see one more pin and a short stub
set leaf_buffers 0
dict for {name net} $leaf_nets {
    set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal] || ![is_new [$pin getInst]]} continue; set pin }]
    mark_new $net
    if {[llength $loads] < 2} continue
    set buffer [odb::dbInst_create $top [$db findMaster $leaf_buffer_master] eco2_leaf[incr leaf_buffers]]
    set output [odb::dbNet_create $top eco2_leaf_net$leaf_buffers]
    mark_new $buffer
    mark_new $output
    lappend new_cells $buffer
    foreach pin $loads { $pin disconnect; $pin connect $output }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A net that lost its last load takes its driver with it, unless that is a
# register, a macro or a clock gate, and so on up the cone
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach pin [$net getITerms] { if {[$pin isInputSignal]} { return 1 } }
    return 0
}

set removed_cells {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_loads $net]} continue
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq "" || [is_new $driver]} continue
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [string match SDFH* $master] || [string match ICG* $master] || [string match TIE* $master]} continue
    set live 0
    foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [has_loads [$pin getNet]]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    foreach input $inputs { mark_new $input; lappend pending $input }
}
set old_nets {}

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of its neighbours: the drivers of the leaf
# nets it reads, the registers it feeds and the other new cells, in a few
# rounds from the centre of the fixed ones
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set moving [concat $new_cells [dict values $new_flops]]
set leaf_db {}
dict for {name net} $leaf_nets { dict set leaf_db $net 1 }
set neighbours {}
set fixed_points {}
foreach inst $moving {
    set list {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {![dict exists $leaf_db $net] || [$other isOutputSignal]} {
                lappend list $other_inst
            }
        }
    }
    dict set neighbours $inst [lsort -unique $list]
    foreach other [dict get $neighbours $inst] { if {![is_new $other]} { lappend fixed_points [center $other] } }
}
set x0 [expr {[tcl::mathop::+ 0 {*}[lmap point $fixed_points { lindex $point 0 }]] / [llength $fixed_points]}]
set y0 [expr {[tcl::mathop::+ 0 {*}[lmap point $fixed_points { lindex $point 1 }]] / [llength $fixed_points]}]
set estimate {}
foreach inst $moving { dict set estimate $inst [list $x0 $y0] }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $moving {
        set xs {}; set ys {}
        foreach other [dict get $neighbours $inst] {
            lassign [expr {[is_new $other] ? [dict get $estimate $other] : [center $other]}] x y
            lappend xs $x; lappend ys $y
        }
        if {![llength $xs]} continue
        dict set estimate $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
foreach inst $moving {
    lassign [dict get $estimate $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell of the start database is locked, so that only new cells move
set locked {}
foreach inst [$top getInsts] {
    if {[is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new flops
# ------------------------------------------------------------------------------

# Each new flop takes the clock leaf and scan_en leaf of its nearest peer,
# a flop of its module on the same clock, and goes into the peer's chain
# between the peer and the flop that the peer's output shifts into
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc next_scan_input {flop} {
    set pending [list [[$flop findITerm QN] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            if {[[$pin getMTerm] getName] eq "SI"} { return $pin }
            if {[scan_order::is_buffer [$pin getInst]]} { lappend pending [[[$pin getInst] findITerm Y] getNet] }
        }
    }
    return ""
}

set stitches {}
foreach {register flop} $new_flops {
    set best ""
    set best_distance 0
    foreach name [dict get $peers $register] {
        if {![dict exists $flops $name]} continue
        set peer [dict get $flops $name]
        if {[next_scan_input $peer] eq ""} continue
        set gap [distance [center $peer] [center $flop]]
        if {$best eq "" || $gap < $best_distance} { set best $peer; set best_distance $gap }
    }
    if {$best eq ""} { error "new register $register has no peer in a scan chain" }

    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        mark_new $net
    }
    set successor [next_scan_input $best]
    set link [$successor getNet]
    $successor disconnect
    [$flop findITerm SI] connect $link
    $successor connect [[$flop findITerm QN] getNet]
    mark_new $link
    lappend stitches [list $register [$best getName] [[$successor getInst] getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]
}
global_connect

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

# Wires of every marked net go, and the global router gives them new guides
foreach net [marked_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Congestion iterations would rip up and route again kept nets whose wires
# stand, so the new nets are routed globally as they come
global_route -end_incremental -congestion_iterations 0 -allow_congestion -congestion_report_file [report_file 1_patch_congestion.rpt]
set unguided {}
foreach net [marked_nets] {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { error "[llength $unguided] changed nets have no guides: [lrange $unguided 0 9]" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set changes [mark_differences $placement]
set report [open [report_file 1_patch.txt] w]
puts $report "cone cells added       [expr {[llength $new_cells] - $leaf_buffers}]"
puts $report "leaf buffers added     $leaf_buffers"
puts $report "registers added        [expr {[llength $new_flops] / 2}]"
puts $report "registers changed      $changed_registers"
puts $report "cells removed          [llength $removed_cells]"
puts $report "nets marked for route  [llength [marked_nets]]"
dict for {kind count} $changes { puts $report [format "%-22s %d" "changed $kind" $count] }
puts $report ""
puts $report "removed cells: $removed_cells"
puts $report ""
puts $report [format "%-40s %-44s %-44s %s" register "scan peer" "next flop" "distance um"]
foreach stitch $stitches { puts $report [format "%-40s %-44s %-44s %.1f" {*}$stitch] }
close $report
puts [exec cat [report_file 1_patch.txt]]

save_eco_stage 1_patch.odb
