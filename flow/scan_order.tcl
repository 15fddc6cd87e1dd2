# ==============================================================================
# scan_order.tcl : scan chains restitched leaf by leaf after the clock tree
# ==============================================================================

namespace eval scan_order {
    source flow/$::block/scan.tcl
}

proc scan_order::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_order::port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order::is_buffer {inst} {
    string match $scan_order::clock_buffer_pattern [[$inst getMaster] getName]
}

# Flops in order from the chain's scan input, and the net that feeds the first
# SI. Buffers between the flops are passed through.
proc scan_order::trace {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "$scan_order::scan_in_port\[$chain\]"] getNet]
    set head  ""
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$pin getMTerm] getName] eq "SI"} {
                if {$head eq ""} { set head $net }
                lappend flops $inst
                set pending [list [[$inst findITerm QN] getNet]]
                break
            }
        }
    }
    if {$head eq ""} { error "chain $chain reaches no scan flop" }
    list $head $flops
}

# The input pin on the last flop's output that leads, through buffers, to the
# chain's scan output port. With tail_stops_at_shared set in the block's scan
# settings, the walk goes back only through buffers that serve the port alone:
# a buffer whose input net also has other loads (a repair buffer on the flop's
# functional output) stays with the flop, and the pin is that of the buffer
# after it. Moving the shared buffer's input hands the functional loads of the
# old last flop to the new one, which the 1 GHz grade's second trial did to
# u_line_manager.early_set[5] (sign-off equiv). The released levels keep the
# walk they were built with: sign-off proved each of their final netlists
# equal to its synthesis, so the walk never moved a shared buffer there.
proc scan_order::tail_pin {chain} {
    set net [[[ord::get_db_block] findBTerm "$scan_order::scan_out_port\[$chain\]"] getNet]
    set pin ""
    while 1 {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        if {[info exists scan_order::tail_stops_at_shared] && $scan_order::tail_stops_at_shared && $pin ne "" &&
            ([llength [$net getITerms]] != 2 || [llength [$net getBTerms]])} break
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
    if {$pin eq ""} { error "scan output of chain $chain has no port buffer" }
    return $pin
}

# Nearest neighbour through the flops of one leaf from a point
proc scan_order::leaf_walk {flops here} {
    set order {}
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

# Leaf by leaf from the scan input: the next leaf holds the flop nearest to
# the last one placed, and its flops follow by nearest neighbour
proc scan_order::chain_walk {leaves start} {
    set order {}
    set here $start
    while {[dict size $leaves]} {
        set best ""
        set best_distance inf
        dict for {leaf flops} $leaves {
            foreach flop $flops {
                set d [distance $here [lrange $flop 1 2]]
                if {$d < $best_distance} { set best $leaf; set best_distance $d }
            }
        }
        set walk [leaf_walk [dict get $leaves $best] $here]
        lappend order {*}$walk
        set here [lrange [lindex $walk end] 1 2]
        dict unset leaves $best
    }
    return $order
}

# A synchronizer first stage at the end changes places with the flop before it,
# and any flop that the block keeps off the chain ends moves back too: the
# last flop that may end the chain goes to the end
proc scan_order::keep_sync_off_end {order} {
    set patterns [list $scan_order::sync_first_stage]
    if {[info exists scan_order::chain_end_excluded]} { lappend patterns {*}$scan_order::chain_end_excluded }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index 0] getName]
        if {[llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    error "every flop of a chain is a synchronizer first stage"
}

# Buffers left without a load by the restitch are removed
proc scan_order::remove_dangling {buffers} {
    set removed 0
    while {[llength $buffers]} {
        set buffer [lindex $buffers 0]
        set buffers [lrange $buffers 1 end]
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [lmap pin [$output getITerms] { if {![$pin isInputSignal]} continue; set pin }]])} continue
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        foreach pin [$input getITerms] {
            if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} { lappend buffers [$pin getInst] }
        }
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

# The tree step moves split clock gates to their registers and gives each
# clone the SE net of its original, up to 170 um from its leaf buffer. Every
# gate on a scan_en leaf takes the nearest leaf instead.
proc scan_order::gate_enables {} {
    variable scan_enable_levels
    variable clock_gate_pattern
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match "scan_enable_[lindex $scan_enable_levels 0]_buffer_*" [$inst getName]]} continue
        dict set leaves [[$inst findITerm Y] getNet] [center $inst]
    }
    if {![dict size $leaves]} { error "no scan_en leaf buffer" }

    set moved 0
    foreach inst [$block getInsts] {
        if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {![dict exists $leaves [$pin getNet]]} continue
        set here    [center $inst]
        set nearest [lindex [lsort -integer -stride 2 -index 1 [dict map {net site} $leaves { distance $here $site }]] 0]
        if {$nearest eq [$pin getNet]} continue
        $pin disconnect
        $pin connect $nearest
        incr moved
    }
    puts "scan order: $moved clock gate enables moved to their nearest scan_en leaf"
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# Each clock's flops are cut west to east into strips of equal count by the
# centroid of their leaf, so a strip takes whole leaves but at its edges. Each
# chain then runs leaf by leaf from its scan input. Chain report columns:
# chain, clock, length, wire in um, leaf runs, first and last flop.
proc scan_order::by_leaf {report_name} {
    variable scan_chains
    variable scan_in_port
    variable scan_out_port
    set block [ord::get_db_block]

    # Current chains, their ends and the buffers on their SI nets
    set heads {}
    set tails {}
    set by_clock {}
    set side_buffers {}
    dict for {clock indices} $scan_chains {
        foreach chain $indices {
            lassign [trace $chain] head flops
            dict set heads $chain $head
            dict set tails $chain [tail_pin $chain]
            foreach flop $flops {
                set leaf [[$flop findITerm CLK] getNet]
                dict lappend by_clock $clock [list $flop {*}[center $flop] $leaf]
                set scan_input [$flop findITerm SI]
                foreach pin [[$scan_input getNet] getITerms] {
                    if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} { lappend side_buffers [$pin getInst] }
                }
            }
        }
    }

    # New order
    set chains {}
    dict for {clock flops} $by_clock {
        set indices [dict get $scan_chains $clock]
        set leaf_x {}
        foreach flop $flops { dict lappend leaf_x [lindex $flop 3] [lindex $flop 1] }
        dict for {leaf xs} $leaf_x { dict set leaf_x $leaf [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] }
        set flops [lsort -real -index 4 [lmap flop $flops { list {*}$flop [dict get $leaf_x [lindex $flop 3]] }]]
        set count [llength $flops]
        set first 0
        foreach chain $indices position [lsearch -all $indices *] {
            set length [expr {$count / [llength $indices] + ($position < $count % [llength $indices])}]
            set leaves {}
            foreach flop [lrange $flops $first [expr {$first + $length - 1}]] { dict lappend leaves [lindex $flop 3] $flop }
            incr first $length
            dict set chains $chain [list $clock [keep_sync_off_end [chain_walk $leaves [port_center "$scan_in_port\[$chain\]"]]]]
        }
    }

    # Rewire: each SI takes the QN of the flop before it, the first the scan
    # input's net, and the scan output takes the last QN
    dict for {chain entry} $chains {
        set net [dict get $heads $chain]
        foreach flop [lmap item [lindex $entry 1] { lindex $item 0 }] {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$flop findITerm QN] getNet]
        }
        set tail [dict get $tails $chain]
        $tail disconnect
        $tail connect $net
    }
    set removed [remove_dangling [lsort -unique $side_buffers]]

    # Report
    set report [open $report_name w]
    puts $report [format "%-6s %-8s %7s %9s %7s  %s" chain clock length wire_um leaves "first and last flop"]
    set runs_total 0
    foreach chain [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $chain] clock order
        set wire [distance [port_center "$scan_in_port\[$chain\]"] [lrange [lindex $order 0] 1 2]]
        set runs 1
        for {set index 1} {$index < [llength $order]} {incr index} {
            set wire [expr {$wire + [distance [lrange [lindex $order $index-1] 1 2] [lrange [lindex $order $index] 1 2]]}]
            if {[lindex $order $index 3] ne [lindex $order $index-1 3]} { incr runs }
        }
        set wire [expr {$wire + [distance [lrange [lindex $order end] 1 2] [port_center "$scan_out_port\[$chain\]"]]}]
        incr runs_total $runs
        puts $report [format "%-6s %-8s %7d %9.0f %7d  %s %s" $chain $clock [llength $order] [ord::dbu_to_microns $wire] $runs \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    close $report
    puts "scan order: [dict size $chains] chains restitched in $runs_total leaf runs, $removed buffers removed"
    puts [exec cat $report_name]
    estimate_parasitics -placement
}
