# ==============================================================================
# cts.tcl : clock tree, macro clock taps and repair at both corners
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/corner_report.tcl
source flow/$block/cts.tcl
source flow/scan_order.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR); file mkdir $build_dir/reports }
open_stage 4_1_scan.odb {slow fast}
set top [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return NULL
}

proc clock_input {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# Clock port at the root of a net, through clock gates and buffers
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set net [[clock_input [$driver getInst]] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Nets of a clock's tree from its port, through buffers and, unless stopped
# there, clock gates
proc tree_nets {port {through_gates 1}} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[[$pin getInst] getMaster] getName]
            if {[string match BUF* $master] || ($through_gates && [string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK")} {
                foreach out [[$pin getInst] getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
            }
        }
    }
    return $nets
}

proc output_net {inst} {
    foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { return [$pin getNet] } }
    error "[$inst getName] drives nothing"
}

proc center {boxed} {
    set box [$boxed getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Late arrival of a rising clock at a pin, slow corner
proc arrival {name} { get_property [get_pins $name] arrival_max_rise }

# Mean of early and late arrival of a rising clock at a pin, at one corner
proc corner_arrival {name corner} {
    set times {}
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { error "no clock arrival at $name, $corner corner" }
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock pins of the registers in the logic cone of some nets, forward to
# their D pins or backward to their outputs; macros end a cone
proc register_cone {nets forward} {
    set found {}
    set pending $nets
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [$net getITerms] {
            if {$forward ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {!$forward || [[$pin getMTerm] getName] eq "D"} { dict set found "[$inst getName]/CLK" 1 }
            } elseif {![$master isBlock]} {
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
                }
            }
        }
    }
    dict keys $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked up to
# 150 ps before the registers. Their pins are hung on the register tree below.
set macro_pins {}
foreach inst [$top getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set group ""
    foreach {name pattern offset corner reference} $macro_clock_groups {
        if {[string match $pattern [$inst getName]]} { set group $name }
    }
    if {$group eq ""} { error "macro [$inst getName] is in no clock group" }
    set found 0
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [lsearch -exact [lmap port [[$pin getNet] getBTerms] { $port getName }] clk] < 0} continue
        dict lappend macro_pins $group [list $inst [[$pin getMTerm] getName]]
        $pin disconnect
        incr found
    }
    if {!$found} { error "macro [$inst getName] has no pin on clk" }
}

# ------------------------------------------------------------------------------
# Clock gate split
# ------------------------------------------------------------------------------

# Halves at the median across the wider side until each part is small enough
proc bisect {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]
}

proc move_to_centroid {inst sinks} {
    set x [expr {round([mean [lmap sink $sinks { lindex $sink 1 }]])}]
    set y [expr {round([mean [lmap sink $sinks { lindex $sink 2 }]])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set clones 0
foreach gate [$top getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap pin [$gated getITerms] { if {![$pin isInputSignal]} continue; list $pin {*}[center [$pin getInst]] }]
    if {[llength $sinks] <= $clock_gate_fanout} continue
    set parts [bisect $sinks $clock_gate_fanout]
    move_to_centroid $gate [lindex $parts 0]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $top [$gate getMaster] "[$gate getName]_part_$index"]
        foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $top "[$gated getName]_part_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $part { [lindex $sink 0] disconnect; [lindex $sink 0] connect $net }
        move_to_centroid $clone $part
        incr clones
    }
}
puts "clock gates: $clones clones added"

global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The builder's own legalization moved branch buffers to the far side of the
# macro row, 40 um from their sinks; the detailed placer takes the nearest
# site. With two corners loaded, dummy loads come from a library without a
# LEF view (CTS-0118), so none are used.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -repair_clock_nets -no_obstruction_aware -dont_use_dummy_load -apply_ndr none
detailed_placement

# ------------------------------------------------------------------------------
# Wide leaf nets
# ------------------------------------------------------------------------------

# The builder hangs a few registers and gates straight on branch buffers far
# from them. In run signoff-1 six registers 45 to 75 um from their driver saw
# up to 102 ps of clock slew at TT on extracted wires, against 60. Sinks
# beyond the reach of their driver get a buffer for each cluster, ahead of the
# balance step, which then evens out their delay.
proc split_wide_leaves {reach span} {
    set inserted 0
    foreach net [concat [tree_nets clk] [tree_nets apb_clk]] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [lmap value [center [$driver getInst]] { um $value }] driver_x driver_y
        set far {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || ![regexp {^(SDFH|ICG)} [[[$pin getInst] getMaster] getName]]} continue
            lassign [lmap value [center [$pin getInst]] { um $value }] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $x $y]
            }
        }
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set cluster {}
            set rest {}
            foreach entry $far {
                lassign $entry name x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} { lappend cluster $entry } else { lappend rest $entry }
            }
            set far $rest
            set x [mean [lmap entry $cluster { lindex $entry 1 }]]
            set y [mean [lmap entry $cluster { lindex $entry 2 }]]
            insert_buffer -buffer_cell $::leaf_split_buffer -load_pins [lmap entry $cluster { lindex $entry 0 }] \
                -location [list $x $y] -buffer_name clock_leaf_split
            incr inserted
        }
    }
    return $inserted
}
set leaf_splits [split_wide_leaves $leaf_reach $leaf_span]
puts "clock leaf splits: $leaf_splits buffers"
detailed_placement

# Port budgets count from the mean register arrival, which the constraints
# take once the tree is built. scan_en stays free in the flow, so that shift
# paths get hold repair as well. It is static in functional mode and shifts at
# 10 ns, where sign-off times its setup, so the flow leaves that out.
proc flow_constraints {} {
    read_constraints $::func_sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

set ::clock_tree_built 1
estimate_parasitics -placement
flow_constraints

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Registers by clock, each with its leaf driver
set registers {}
foreach inst [$top getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend registers [clock_port $net] [list "[$inst getName]/CLK" [[driver_of $net] getInst]]
}

# Registers below each clock-tree instance, through gates and buffers
proc registers_below {inst} {
    if {[info exists ::below($inst)]} { return $::below($inst) }
    set found {}
    foreach pin [[output_net $inst] getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
            lappend found "[$load getName]/CLK"
        } elseif {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
            lappend found {*}[registers_below $load]
        }
    }
    set ::below($inst) $found
}

# Every pass targets a high percentile of each clock's register arrival at
# the slow corner before balancing. Each early leaf driver gets delay buffers
# in series at its input, bounded by the latest register below it.
set targets {}
dict for {clock entries} $registers {
    set times [lsort -real [lmap entry $entries { arrival [lindex $entry 0] }]]
    dict set targets $clock [lindex $times [expr {int($balance_percentile * ([llength $times] - 1))}]]
}
set step 18.0
set balance_count 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    array unset ::below
    set added {}
    dict for {clock entries} $registers {
        set target [dict get $targets $clock]
        set leaves {}
        foreach entry $entries { dict lappend leaves [lindex $entry 1] [lindex $entry 0] }
        dict for {leaf pins} $leaves {
            set early [mean [lmap pin $pins { arrival $pin }]]
            set latest [tcl::mathfunc::max {*}[lmap pin [registers_below $leaf] { arrival $pin }]]
            set delay [expr {min($target - $early, $target + $balance_tolerance - $latest)}]
            if {$target - $early <= $balance_tolerance || $delay < 0.6 * $step} continue
            set count [expr {max(1, round($delay / $step))}]
            set input [clock_input $leaf]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $balance_buffer -load_pins [list "[$leaf getName]/[[$input getMTerm] getName]"] \
                    -location [lmap value [center $leaf] { um $value }] -buffer_name clock_balance
                incr balance_count
            }
            lappend added [list $pins $count $early]
        }
    }
    puts "balance pass $pass: [llength $added] leaf drivers delayed"
    if {![llength $added]} break
    detailed_placement
    estimate_parasitics -placement

    # The step follows what the last pass achieved
    set steps [lmap entry $added {
        lassign $entry pins count early
        expr {([mean [lmap pin $pins { arrival $pin }]] - $early) / $count}
    }]
    set step [expr {max(8.0, [mean $steps])}]
    puts [format "balance pass %d: %.1f ps a buffer" $pass $step]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period of the
# mean arrival of those registers at every corner, and the port budgets count
# from that mean. The balance above aims at the upper quartile of all
# registers, so a port register behind a delayed leaf, or behind a gate clone
# whose clock comes through a leaf split, can end far from the port mean: in
# run signoff-4 u_lookup.match_mtu[2] was 72 ps late at SS against 58.8
# (runs/port_skew_1.rst). A port register off the mean by more than a target,
# or the clock gate above it, moves to the ungated tree's buffer whose arrival
# brings it nearest the mean.

# Clock pins of the registers on a path from an input port or to an output
# port. Clock and scan ports are left out, unless a block names its own.
if {![info exists port_pass_skipped]} { set port_pass_skipped {^(clk|apb_clk|scan_.*)$} }

proc port_register_pins {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [regexp $::port_pass_skipped [$port getName]]} continue
        foreach pin [register_cone [list [$port getNet]] [expr {[$port getIoType] eq "INPUT"}]] { dict set found $pin 1 }
    }
    dict keys $found
}

# The clock gate above a register, or the register itself where none is
proc clock_unit {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [[driver_of $net] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[clock_input $driver] getNet]
    }
    return $inst
}

# A tree buffer left without loads goes, and so on up the tree
proc drop_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        if {[llength [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; set pin }]]} return
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        dict set ::port_removed $inst 1
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::port_buffers_removed
        set net $above
    }
}

# Nets below a clock gate, through buffers, with the gate's own output first
proc gated_nets {gate} {
    set nets {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                lappend pending [[[$pin getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Driver output pins of some nets, with their places, as taps
proc net_taps {nets} {
    set found {}
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [dict exists $::port_removed [$driver getInst]]} continue
        lappend found [list $driver [$driver getInst] {*}[center [$driver getInst]]]
    }
    return $found
}

# Moves the clock input of a unit to the tap whose arrival keeps the shift in
# [low, high] and comes nearest to the goal; false where none is within reach
proc move_clock_input {unit taps low high goal reach} {
    set input [$unit findITerm CLK]
    set now [corner_arrival "[$unit getName]/CLK" slow]
    lassign [center $unit] x y
    set best ""
    foreach tap $taps {
        lassign $tap pin inst tap_x tap_y
        if {[dict exists $::port_removed $inst]} continue
        if {[um [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] > $reach} continue
        if {[$pin getNet] eq [$input getNet]} continue
        set shift [expr {[corner_arrival "[$inst getName]/[[$pin getMTerm] getName]" slow] - $now}]
        if {$shift < $low || $shift > $high} continue
        if {$best eq "" || abs($shift - $goal) < abs([lindex $best 1] - $goal)} { set best [list $pin $shift] }
    }
    if {$best eq ""} { return 0 }
    set old [$input getNet]
    $input disconnect
    $input connect [[lindex $best 0] getNet]
    drop_idle_buffers $old
    puts [format "  %s: %.1f ps at its clock pin, moved to %s, %+.1f ps" [$unit getName] $now \
        [[[lindex $best 0] getInst] getName] [lindex $best 1]]
    return 1
}

# The pass runs at the top level, where the tree's state lives
proc port_register_pass {} {
    uplevel #0 {
        set port_pins {}
        foreach pin [port_register_pins] {
            set inst [$top findInst [file dirname $pin]]
            if {$inst eq "NULL"} { error "port register [file dirname $pin] not found" }
            if {[clock_port [[$inst findITerm CLK] getNet]] eq "clk"} { lappend port_pins [list $pin $inst] }
        }
        set port_moves 0
        set port_buffers_removed 0
        set port_removed {}
        set moves_of {}
        set T $port_skew_target
        proc moves {inst} { expr {[dict exists $::moves_of $inst] ? [dict get $::moves_of $inst] : 0} }
        for {set pass 1} {$pass <= $port_passes} {incr pass} {
            set ungated_taps [net_taps [tree_nets clk 0]]
            set times [lmap entry $port_pins { corner_arrival [lindex $entry 0] slow }]
            set port_mean [mean $times]
            set units {}
            foreach entry $port_pins time $times {
                dict lappend units [clock_unit [lindex $entry 1]] [list [lindex $entry 1] [expr {$time - $port_mean}]]
            }
            set off 0
            set moved 0
            set early {}
            dict for {unit members} $units {
                set offsets [lmap member $members { lindex $member 1 }]
                set latest [tcl::mathfunc::max {*}$offsets]
                set earliest [tcl::mathfunc::min {*}$offsets]
                if {$latest <= $T && $earliest >= -$T} continue
                incr off
                set gate [string match ICG* [[$unit getMaster] getName]]
                # A gate, or an ungated register, moves as a whole where its port
                # registers' spread allows and it has not moved twice
                if {$latest - $earliest <= 2 * $T && [moves $unit] < 2} {
                    if {[move_clock_input $unit $ungated_taps [expr {-$T - $earliest}] [expr {$T - $latest}] \
                            [expr {-($latest + $earliest) / 2}] [expr {$gate ? $port_gate_reach : $leaf_reach}]]} {
                        dict incr moves_of $unit
                        incr moved
                        continue
                    }
                }
                if {!$gate} {
                    puts [format "  %s: %.1f ps off, no tap" [$unit getName] [expr {$latest > $T ? $latest : $earliest}]]
                    continue
                }
                # Otherwise each register off the window moves within the gate's tree;
                # an early one without a tap there waits for delay buffers
                set taps [net_taps [gated_nets $unit]]
                lappend taps [list [$unit findITerm GCLK] $unit {*}[center $unit]]
                foreach member $members {
                    lassign $member register offset
                    if {abs($offset) <= $T || [moves $register] >= 2} continue
                    if {[move_clock_input $register $taps [expr {-$T - $offset}] [expr {$T - $offset}] [expr {-$offset}] $leaf_reach]} {
                        dict incr moves_of $register
                        incr moved
                    } elseif {$offset < 0} {
                        dict lappend early [[$register findITerm CLK] getNet] [list $register $offset]
                    } else {
                        puts [format "  %s: %.1f ps off, no tap below %s" [$register getName] $offset [$unit getName]]
                    }
                }
            }
            # Early registers of one leaf net share a chain of delay buffers ahead of
            # their clock pins, of the balance step each
            if {[dict size $early]} { estimate_parasitics -placement }
            dict for {net members} $early {
                set offset [mean [lmap member $members { lindex $member 1 }]]
                set count [expr {max(1, round(-$offset / $step))}]
                set pins [lmap member $members { format %s/CLK [[lindex $member 0] getName] }]
                set x [mean [lmap member $members { um [lindex [center [lindex $member 0]] 0] }]]
                set y [mean [lmap member $members { um [lindex [center [lindex $member 0]] 1] }]]
                for {set index 0} {$index < $count} {incr index} {
                    insert_buffer -buffer_cell $balance_buffer -load_pins $pins -location [list $x $y] -buffer_name clock_balance
                    set buffer [[driver_of [[[lindex $members 0 0] findITerm CLK] getNet]] getInst]
                    set pins [list "[$buffer getName]/A"]
                    incr balance_count
                }
                foreach member $members { dict incr moves_of [lindex $member 0] }
                puts [format "  %d registers of %s: %.1f ps early, %d delay buffers" [llength $members] [$net getName] $offset $count]
                incr moved
            }
            puts [format "port register pass %d: mean %.1f ps at the slow corner, %d clock units off, %d moves" $pass $port_mean $off $moved]
            incr port_moves $moved
            if {!$moved} break
            detailed_placement
            estimate_parasitics -placement
            sta::worst_slack -max
        }
    }
}

port_register_pass
puts "port registers: $port_moves clock pins moved, $port_buffers_removed idle buffers removed"

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------

# Delay buffers take the balance step at the slow corner, less at the fast one
sta::worst_slack -max
set corner_step [dict create slow $step fast [expr {$step * [mean_clock_arrival clk fast] / [mean_clock_arrival clk slow]}]]

# Tap candidates: buffers of the ungated clk tree
set taps {}
foreach net [tree_nets clk 0] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lappend taps [list [$driver getInst] {*}[center [$driver getInst]]]
}
if {![llength $taps]} { error "no buffer on the ungated clk tree" }

# Macro clock pins close together share one buffer
proc pin_clusters {pins reach} {
    set clusters {}
    foreach pin [lsort -integer -index 1 [lmap entry $pins {
        lassign $entry inst terminal
        list $entry {*}[center [$inst findITerm $terminal]]
    }]] {
        set last [expr {[llength $clusters] - 1}]
        if {$last >= 0 && abs([lindex $clusters $last 0 1] - [lindex $pin 1]) + abs([lindex $clusters $last 0 2] - [lindex $pin 2]) <= [dbu $reach]} {
            lset clusters $last [concat [lindex $clusters $last] [list $pin]]
        } else {
            lappend clusters [list $pin]
        }
    }
    return $clusters
}

# The latest tap whose arrival plus the delay to the pins stays at or before
# the target, or failing that the earliest tap within reach
proc best_tap {x y target delay corner} {
    set early ""
    set late ""
    foreach tap $::taps {
        lassign $tap inst tap_x tap_y
        if {[um [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] > $::macro_clock_reach} continue
        set time [expr {[corner_arrival "[$inst getName]/Y" $corner] + $delay}]
        if {$time <= $target && ($early eq "" || $time > [lindex $early 1])} { set early [list $inst $time] }
        if {$late eq "" || $time < [lindex $late 1]} { set late [list $inst $time] }
    }
    if {$late eq ""} { error "no clock tap within $::macro_clock_reach um of ([um $x], [um $y])" }
    lindex [expr {$early ne "" ? $early : $late}] 0
}

proc macro_arrival {entry} { mean [lmap pin [lindex $entry 4] { corner_arrival $pin [lindex $entry 5] }] }

# Registers that drive the data inputs of the macros of some clock pins
proc macro_drivers {clock_pins} {
    set inputs {}
    foreach pin $clock_pins {
        set clocks [lmap other $clock_pins { if {[lindex $other 0] ne [lindex $pin 0]} continue; lindex $other 1 }]
        foreach input [[lindex $pin 0] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getMTerm] getName] in $clocks} continue
            lappend inputs [$input getNet]
        }
    }
    register_cone [lsort -unique $inputs] 0
}

# Each group's target counts from the mean or the latest arrival of the
# registers that drive its inputs
set macro_buffers {}
set master [[ord::get_db] findMaster $macro_clock_buffer]
foreach {group pattern offset corner reference} $macro_clock_groups {
    set times [lmap pin [macro_drivers [dict get $macro_pins $group]] { corner_arrival $pin $corner }]
    set target [expr {($reference eq "latest" ? [tcl::mathfunc::max {*}$times] : [mean $times]) - $offset}]
    set index 0
    foreach cluster [pin_clusters [dict get $macro_pins $group] $macro_pin_cluster] {
        set x [expr {round([mean [lmap pin $cluster { lindex $pin 1 }]])}]
        set y [expr {round([mean [lmap pin $cluster { lindex $pin 2 }]])}]
        set buffer [odb::dbInst_create $top $master "macro_clock_buffer_${group}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $top "macro_clock_${group}_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $cluster { [[lindex $pin 0 0] findITerm [lindex $pin 0 1]] connect $net }
        set tap [best_tap $x $y $target $macro_clock_delay $corner]
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        lappend macro_buffers [list $buffer $tap $target $group [lmap pin $cluster { format %s/%s [[lindex $pin 0 0] getName] [lindex $pin 0 1] }] $corner]
        incr index
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max

# A second choice of tap with the delay that the first one measured
set moved 0
foreach entry $macro_buffers {
    lassign $entry buffer tap target group pins corner
    lassign [center $buffer] x y
    set better [best_tap $x $y $target [expr {[macro_arrival $entry] - [corner_arrival "[$tap getName]/Y" $corner]}] $corner]
    if {$better eq $tap} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$better findITerm Y] getNet]
    lset macro_buffers [lsearch -exact -index 0 $macro_buffers $buffer] 1 $better
    incr moved
}
puts "macro clock taps: $moved moved"
estimate_parasitics -placement
sta::worst_slack -max

# Delay buffers ahead of each macro clock buffer fill what is left to the target
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
    set padded 0
    foreach entry $macro_buffers {
        set early [expr {[lindex $entry 2] - [macro_arrival $entry]}]
        if {$early <= $macro_clock_tolerance} continue
        set buffer [lindex $entry 0]
        for {set index 0} {$index < max(1, round($early / [dict get $corner_step [lindex $entry 5]]))} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -load_pins [list "[$buffer getName]/A"] \
                -location [lmap value [center $buffer] { um $value }] -buffer_name clock_balance
            incr balance_count
        }
        incr padded
    }
    puts "macro clock pass $pass: $padded clusters delayed"
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
}

# ------------------------------------------------------------------------------
# Routing rule
# ------------------------------------------------------------------------------

# Trunk nets, which drive no register or macro, take twice the spacing on the
# clock layers at the default width. A double width left about 4,300 RECTONLY
# markers on M4 and M5 after the first detailed-route pass, where the wide wire
# meets a via or pin of the default size.
set rule {}
foreach layer $clock_ndr_layers {
    lappend rule $layer [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
}
set spacing {}
foreach layer $clock_ndr_layers {
    lappend spacing $layer [um [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing]}]]
}
create_ndr -name clock_trunk -width $rule -spacing $spacing
set trunks 0
foreach net [concat [tree_nets clk] [tree_nets apb_clk]] {
    set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; [[$pin getInst] getMaster] getName }]
    if {![llength $loads] || [llength [lsearch -all -inline -regexp $loads {^(BUF|ICG)}]] != [llength $loads]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "clock trunk nets with the double-spacing rule: $trunks"

# ------------------------------------------------------------------------------
# Clock figures before repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow_constraints
sta::worst_slack -max

set clock_report [open [report_file 4_2_cts_clock.txt] w]
puts $clock_report "register clock arrival, mean of early and late, ps"
puts $clock_report [format "  %-8s %8s %8s %8s %8s %8s %8s" clock corner registers mean min max spread]
set corner_means {}
dict for {clock entries} $registers {
    foreach corner {slow fast} {
        set times [lmap entry $entries { corner_arrival [lindex $entry 0] $corner }]
        dict set corner_means $clock $corner [mean $times]
        puts $clock_report [format "  %-8s %8s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] [mean $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

puts $clock_report "\nmacro clock pins ahead of the registers that drive them, ps"
puts $clock_report [format "  %-8s %8s %8s %10s %10s %10s %10s" group target from slow fast pins drivers]
foreach {group pattern offset corner reference} $macro_clock_groups {
    set pins [concat {*}[lmap entry $macro_buffers { if {[lindex $entry 3] ne $group} continue; lindex $entry 4 }]]
    set drivers [macro_drivers [dict get $macro_pins $group]]
    set ahead {}
    foreach report_corner {slow fast} {
        set times [lmap pin $drivers { corner_arrival $pin $report_corner }]
        set from [expr {$reference eq "latest" ? [tcl::mathfunc::max {*}$times] : [mean $times]}]
        lappend ahead [expr {$from - [mean [lmap pin $pins { corner_arrival $pin $report_corner }]]}]
    }
    puts $clock_report [format "  %-8s %8.1f %8s %10.1f %10.1f %10d %10d" $group $offset "$reference $corner" {*}$ahead [llength $pins] [llength $drivers]]
}

# Registers with a path from an input port or to an output port; clock and
# scan ports are left out
set port_registers {}
foreach pin [port_register_pins] { dict set port_registers $pin 1 }
puts $clock_report "\nport registers against their own mean, as sign-off measures port skew, ps"
dict for {clock entries} $registers {
    set pins [lmap entry $entries { if {![dict exists $port_registers [lindex $entry 0]]} continue; lindex $entry 0 }]
    if {![llength $pins]} continue
    foreach corner {slow fast} {
        set times [lmap pin $pins { corner_arrival $pin $corner }]
        set offsets [lmap time $times { expr {$time - [mean $times]} }]
        puts $clock_report [format "  %-8s %-5s %5d registers, mean %6.1f, from %6.1f to %6.1f" $clock $corner [llength $pins] \
            [mean $times] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
puts $clock_report "\nclock gate clones $clones, leaf splits $leaf_splits, balance buffers $balance_count, macro clock buffers [llength $macro_buffers], trunk nets $trunks"
puts $clock_report "port registers: $port_moves clock pins moved, $port_buffers_removed idle buffers removed"
close $clock_report
report_clock_skew -scenes slow > [report_file 4_2_cts_skew.txt]
report_clock_skew -scenes fast >> [report_file 4_2_cts_skew.txt]
puts [exec cat [report_file 4_2_cts_clock.txt]]

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# Chains stitched by place alone joined flops of different leaves, and the
# skew between them cost about 3,000 hold buffers on SI pins in run signoff-1.
# With the tree built, each chain runs leaf by leaf (runs/scan_order_1.rst).
scan_order::gate_enables
scan_order::by_leaf [report_file 4_2_scan_chains.txt]
detailed_placement
estimate_parasitics -placement

# The reorder puts other registers at the chain ends, so a block whose pass
# takes scan_out runs it again on them
if {[info exists port_pass_after_scan] && $port_pass_after_scan} {
    sta::worst_slack -max
    port_register_pass
    puts "port registers after the scan order: $port_moves clock pins moved"
}

# ------------------------------------------------------------------------------
# Hold guard
# ------------------------------------------------------------------------------

# Extracted wires read worse than the estimate mainly at the macro inputs and
# behind the input ports (runs/hold_gap_1.rst), so their capturing clock pins
# get extra hold uncertainty in the repairs of this stage and global route
set guard_file [report_file 4_2_hold_guard.txt]
set guards [open $guard_file w]
foreach inst [$top getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[regexp {^(clk|rclk|wclk)$} [[$pin getMTerm] getName]]} { puts $guards [list "[$inst getName]/[[$pin getMTerm] getName]" $macro_hold_guard] }
    }
}
set port_nets {}
foreach port [$top getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [regexp {^(clk|apb_clk|scan_en)$} [$port getName]]} continue
    lappend port_nets [$port getNet]
}
set pending $port_nets
set seen {}
set captured {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$pin getMTerm] getName] in {D SI}} { dict set captured "[$inst getName]/CLK" 1 }
        } elseif {![[$inst getMaster] isBlock]} {
            foreach other [$inst getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] } }
        }
    }
}
foreach pin [dict keys $captured] { puts $guards [list $pin $port_hold_guard] }
close $guards
puts "hold guard: [dict size $captured] port registers, macro clock pins at $macro_hold_guard ps"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "stage guard: [stage_guard 1] clock pins at $stage_guard ps"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
stage_guard 0
set before [llength [$top getInsts]]
hold_guard $guard_file 1
repair_timing -hold -hold_margin $hold_margin
hold_guard $guard_file 0
set hold_buffers [expr {[llength [$top getInsts]] - $before}]
detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
report_placement $stage_endpoints [report_file 4_2_cts]
report_corners [report_file 4_2_cts_corners.txt]
set area_report [open [report_file 4_2_cts_area.txt] a]
puts $area_report "hold buffers $hold_buffers"
close $area_report
puts [exec cat [report_file 4_2_cts_corners.txt] [report_file 4_2_cts_timing.txt] [report_file 4_2_cts_area.txt]]

save_stage 4_2_cts.odb
