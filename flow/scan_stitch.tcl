# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location after placement
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/scan.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR); file mkdir $build_dir/reports }
open_stage 3_place.odb {slow fast}
set top [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return NULL
}

proc input_port_of {net} {
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [$port getName] } }
    return ""
}

# The input port behind a net, through buffers and the cells in pass_through
proc source_port {net pass_through} {
    while {[set port [input_port_of $net]] eq ""} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
        set master [[$driver getInst] getMaster]
        set input ""
        foreach {pattern pin} $pass_through {
            if {[string match $pattern [$master getName]]} { set input $pin }
        }
        if {$input eq ""} { error "net [$net getName] is driven by [$master getName], which passes no signal through" }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return $port
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {name} {
    set box [[$::top findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set clock_pass [list $clock_gate_pattern CLK $clock_buffer_pattern A]
set enable_pass [list $clock_buffer_pattern A]

set flops_by_clock {}
set sync_count 0
foreach inst [$top getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet] $clock_pass]
    if {![dict exists $scan_chains $clock]} { error "scan flop [$inst getName] is clocked by $clock, which has no chain" }
    set enable [source_port [[$inst findITerm SE] getNet] $enable_pass]
    if {$enable ne "scan_en"} { error "SE of [$inst getName] comes from $enable" }
    dict lappend flops_by_clock $clock [list $inst {*}[center $inst]]
    if {[string match $sync_first_stage [$inst getName]]} { incr sync_count }
}
if {!$sync_count} { error "no synchronizer first stage matches $sync_first_stage" }

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Nearest neighbour from the flop closest to the chain's scan input
proc nearest_neighbour_order {flops start} {
    set order {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set d [distance $here [lrange $flop 1 2]]
            if {$d < $best_distance} { set best $index; set best_distance $d }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set here [lrange $flop 1 2]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# A synchronizer first stage at the end changes places with the flop before it,
# and any flop that the block keeps off the chain ends moves back too: the
# last flop that may end the chain goes to the end
proc keep_sync_off_end {order} {
    set patterns [list $::sync_first_stage]
    if {[info exists ::chain_end_excluded]} { lappend patterns {*}$::chain_end_excluded }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index 0] getName]
        if {[llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    error "every flop of a chain is a synchronizer first stage"
}

# Each clock's flops are cut west to east into strips of equal count, one a chain
set chains {}
dict for {clock flops} $flops_by_clock {
    set indices [dict get $scan_chains $clock]
    set flops   [lsort -integer -index 1 $flops]
    set count   [llength $flops]
    set first   0
    foreach chain $indices position [lsearch -all $indices *] {
        set length [expr {$count / [llength $indices] + ($position < $count % [llength $indices])}]
        set strip  [lrange $flops $first [expr {$first + $length - 1}]]
        incr first $length
        set order  [nearest_neighbour_order $strip [port_center "$scan_in_port\[$chain\]"]]
        dict set chains $chain [list $clock [keep_sync_off_end $order]]
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set row_height [[[lindex [$top getRows] 0] getSite] getHeight]

proc port_buffer {name port_name} {
    lassign [port_center $port_name] x y
    set core [$::top getCoreArea]
    set buffer [odb::dbInst_create $::top $::port_buffer_master $name]
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$::port_buffer_master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - $::row_height)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set stitched 0
dict for {chain entry} $chains {
    lassign $entry clock order

    # scan_in through a port buffer to the first SI
    set in_name "$scan_in_port\[$chain\]"
    set in_net  [[$top findBTerm $in_name] getNet]
    set buffer  [port_buffer "scan_in_port_buffer_$chain" $in_name]
    set net     [odb::dbNet_create $top "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $net

    # Each SI takes the QN of the flop before it
    foreach flop [lmap entry $order { lindex $entry 0 }] {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        incr stitched
    }

    # Last QN through a port buffer to scan_out, in place of the RTL's tie cell
    set out_name "$scan_out_port\[$chain\]"
    set out_net  [[$top findBTerm $out_name] getNet]
    foreach pin [$out_net getITerms] {
        set tie [$pin getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} { error "$out_name is driven by [$tie getName], not a tie cell" }
        $pin disconnect
        if {![llength [lmap other [$tie getITerms] { if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue; set other }]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [port_buffer "scan_out_port_buffer_$chain" $out_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
}
puts "scan stitch: $stitched flops in [dict size $chains] chains"

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Halves a set of loads at the median across its wider side, in proportion to
# the buffers that each half needs, until every part is within fanout and span
proc regions {loads fanout span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts  [expr {max(2, ([llength $loads] + $fanout - 1) / $fanout)}]
    if {[llength $loads] <= $fanout && $width + $height <= [dbu $span]} { return [list $loads] }
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set cut   [expr {[llength $loads] * ($parts / 2) / $parts}]
    concat [regions [lrange $loads 0 $cut-1] $fanout $span] [regions [lrange $loads $cut end] $fanout $span]
}

# A region's buffer goes to the SE load nearest a point on the way from the
# region's centroid to the port, which always lies on a row, and is
# legalized from there
proc region_site {loads pull} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads])}]
    lassign [port_center scan_en] port_x port_y
    set point [list [expr {round($x + $pull * ($port_x - $x))}] [expr {round($y + $pull * ($port_y - $y))}]]
    lrange [lindex [lsort -integer -index 3 [lmap load $::enable_loads { list {*}$load [distance $point [lrange $load 1 2]] }]] 0] 1 2
}

# The port buffer becomes the root
set enable_pins [lmap pin [[[$top findBTerm scan_en] getNet] getITerms] { if {![$pin isInputSignal]} continue; set pin }]
if {[llength $enable_pins] != 1 || ![string match $clock_buffer_pattern [[[[lindex $enable_pins 0] getInst] getMaster] getName]]} {
    error "scan_en drives [llength $enable_pins] pins, not one port buffer"
}
set root [[lindex $enable_pins 0] getInst]
$root swapMaster [[ord::get_db] findMaster $scan_enable_root]
set root_net [[$root findITerm Y] getNet]

# Every SE load, and any buffer between them and the root
set enable_loads {}
set old_buffers  {}
set pending      [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match $clock_buffer_pattern [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend enable_loads [list $pin {*}[center $inst]]
        }
    }
}
foreach load $enable_loads { [lindex $load 0] disconnect }
foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Leaf buffers take the SE pins, each level above takes the buffers below it.
# A buffer and its net never share a name, which Verilator rejects in the
# scan shift simulation.
set tree_levels {}
set loads $enable_loads
foreach {level cell fanout span pull} $scan_enable_levels {
    set master [[ord::get_db] findMaster $cell]
    set drivers {}
    foreach part [regions $loads $fanout $span] {
        set index [llength $drivers]
        lassign [region_site $part $pull] x y
        set buffer [odb::dbInst_create $top $master "scan_enable_${level}_buffer_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $top "scan_enable_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach load $part { [lindex $load 0] connect $net }
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    lappend tree_levels $level $cell $fanout $span [lmap driver $drivers { [[lindex $driver 0] getInst] getName }]
    set loads $drivers
}
if {[llength $loads] > $scan_enable_root_fanout} {
    error "scan_en root would drive [llength $loads] buffers, more than $scan_enable_root_fanout"
}
foreach load $loads { [lindex $load 0] connect $root_net }
puts "scan_en tree: [llength $enable_loads] loads, [join [lmap {level cell fanout span names} $tree_levels { format "%d %s" [llength $names] $level }] {, }] buffers"

# ------------------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------------------

# scan_en is held at 0 in functional mode. It is freed here, so that repair
# and the report see its tree as shift mode drives it.
unset_case_analysis [get_ports scan_en]
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [report_file 4_1_scan_chains.txt] w]
puts $report [format "%-6s %-8s %7s %9s  %s" chain clock length wire_um "first and last flop"]
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock order
    set wire [distance [port_center "$scan_in_port\[$chain\]"] [lrange [lindex $order 0] 1 2]]
    for {set index 1} {$index < [llength $order]} {incr index} {
        set wire [expr {$wire + [distance [lrange [lindex $order $index-1] 1 2] [lrange [lindex $order $index] 1 2]]}]
    }
    set wire [expr {$wire + [distance [lrange [lindex $order end] 1 2] [port_center "$scan_out_port\[$chain\]"]]}]
    puts $report [format "%-6s %-8s %7d %9.0f  %s %s" $chain $clock [llength $order] [um $wire] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
puts [exec cat [report_file 4_1_scan_chains.txt]]

# Worst slew at a pin at one corner, ps
proc corner_slew {pin corner} {
    array set keys [list -scenes $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}] }
    }
    return $worst
}

estimate_parasitics -placement
set report [open [report_file 4_1_scan_enable.txt] w]
puts $report "scan_en tree on placement parasitics, worst slew at the loads of each level"
puts $report [format "%-8s %-20s %7s %7s %10s %8s %9s %9s" level cell buffers loads most_loads span_um slow_ps fast_ps]
foreach {level cell fanout span names} [concat $tree_levels [list root $scan_enable_root {} {} [list [$root getName]]]] {
    set loads  0
    set most   0
    set widest 0
    set slow   0.0
    set fast   0.0
    foreach name $names {
        set pins [lmap pin [[[[$top findInst $name] findITerm Y] getNet] getITerms] { if {![$pin isInputSignal]} continue; set pin }]
        set xs [lmap pin $pins { lindex [center [$pin getInst]] 0 }]
        set ys [lmap pin $pins { lindex [center [$pin getInst]] 1 }]
        incr loads [llength $pins]
        set most   [expr {max($most, [llength $pins])}]
        set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        foreach pin $pins {
            set slow [expr {max($slow, [corner_slew [get_pins [$pin getName]] slow])}]
            set fast [expr {max($fast, [corner_slew [get_pins [$pin getName]] fast])}]
        }
    }
    puts $report [format "%-8s %-20s %7d %7d %10d %8.1f %9.1f %9.1f" $level $cell [llength $names] $loads $most [um $widest] $slow $fast]
}
close $report
puts [exec cat [report_file 4_1_scan_enable.txt]]

save_stage 4_1_scan.odb
