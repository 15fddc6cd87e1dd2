# ==============================================================================
# connect.tcl : STATUS.fault cone wired from spare cells
# ==============================================================================

# Spare clusters hold these masters under spare_<cluster>_<kind>
set spare_kinds {
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    and2  AND2x2_ASAP7_75t_L
    or2   OR2x2_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

# The register is the cluster's scan flop, which has no reset and sits on the
# ungated clock; it takes fault_next as the synthesized register does, so its
# QN is ~fault. Nets on the right are taps (section "Taps"), the tie net of
# the cluster (low), the flop's QN (fault_qn) or another gate's output.
#
#   any_event  = ~(enable3 | enable4)              enables carry event | zero
#   held       = ~(fault_qn & any_event)           fault | error | overrun
#   fault_next = not_zero & held
#   not_read   = ~read_value2
#   not_select = ~(index3_qn & index1_qn)          index 3 or 1 set
#   not_fault  = index0_qn | fault_qn              index 0 clear or no fault
#   status_bit = ~(not_read & (not_select | not_fault))
set cone {
    nor2  {A enable3   B enable4}                             any_event
    aoi22 {A1 fault_qn A2 any_event B1 low B2 low}            held
    and2  {A not_zero  B held}                                fault_next
    inv   {A read_value2}                                     not_read
    nand2 {A index3_qn B index1_qn}                           not_select
    or2   {A index0_qn B fault_qn}                            not_fault
    oai22 {A1 not_read A2 not_read B1 not_select B2 not_fault} status_bit
}

# New nets and the pins that they drive besides the cone's own
set new_net_prefix u_apb_regs.fault_eco
set sinks {
    fault_next flop/D
    status_bit read_hold/D
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "fault eco: no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "fault eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    error "fault eco: net [$net getName] has no driving cell"
}

# Counter enables of ERRORS and OVERRUNS (event | counter_zero), the counters'
# shared ~counter_zero on their enable gates, the read value of STATUS bit 2
# and the request index registers, whose QN give the inverted index
proc find_taps {} {
    set enable3 [pin_net [find_cell {u_apb_regs.event_counter\[3\].u_gate.u_gate}] ENA]
    set enable4 [pin_net [find_cell {u_apb_regs.event_counter\[4\].u_gate.u_gate}] ENA]
    set gate3 [[driver_of $enable3] getInst]
    set gate4 [[driver_of $enable4] getInst]
    foreach gate [list $gate3 $gate4] {
        if {![string match OAI21* [[$gate getMaster] getName]]} {
            error "fault eco: counter enable gate [$gate getName] is [[$gate getMaster] getName], not OAI21"
        }
    }
    set not_zero [pin_net $gate3 B]
    if {[pin_net $gate4 B] ne $not_zero} { error "fault eco: the two counter enables take different zero nets" }
    foreach pin {A1 A2} {
        if {[pin_net $gate3 $pin] eq $not_zero || [pin_net $gate4 $pin] eq $not_zero} {
            error "fault eco: the zero net reaches an event input of a counter enable"
        }
    }

    set read_hold [find_cell {u_apb_regs.read_hold\[2\]$_DFF_P_}]
    set taps [dict create \
        enable3      $enable3 \
        enable4      $enable4 \
        not_zero     $not_zero \
        read_value2  [pin_net $read_hold D] \
        index0_qn    [pin_net [find_cell {u_apb_regs.request_index\[0\]$_DFFE_PP_}] QN] \
        index1_qn    [pin_net [find_cell {u_apb_regs.request_index\[1\]$_DFFE_PP_}] QN] \
        index3_qn    [pin_net [find_cell {u_apb_regs.request_index\[3\]$_DFFE_PP_}] QN]]
    return [list $taps $read_hold]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# A spare is free while every input sits on a tie cell's net and its output
# drives nothing
proc is_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc spare_is_free {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isInputSignal] && ![is_tie_net $net]} { return 0 }
        if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    }
    return 1
}

proc pin_center {pin} {
    set box [[$pin getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_center {net} {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [pin_center $pin] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Each cluster with every gate of the cone and its flop free is scored by the
# Manhattan distance from its flop to each tap's centre and to the read
# register; the nearest wins
proc choose_cluster {taps read_hold report} {
    set top [ord::get_db_block]
    set kinds [lsort -unique [lmap {kind pins output} $::cone { set kind }]]
    set points [lmap {name net} $taps { net_center $net }]
    lappend points [pin_center [$read_hold findITerm D]]
    set scores {}
    for {set cluster 1} {[$top findInst spare_${cluster}_tie] ne "NULL"} {incr cluster} {
        set flop [$top findInst spare_${cluster}_flop]
        if {$flop eq "NULL" || ![is_tie_net [[$flop findITerm D] getNet]]} continue
        set free 1
        foreach kind $kinds {
            set inst [spare_gate $cluster $kind]
            if {$inst eq "NULL" || ![spare_is_free $inst]} { set free 0; break }
        }
        if {!$free} continue
        lassign [pin_center [$flop findITerm D]] fx fy
        set distance 0
        foreach point $points { incr distance [expr {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy)}] }
        lappend scores [list $cluster $distance]
    }
    if {![llength $scores]} { error "fault eco: no spare cluster has the cone's gates free" }
    set scores [lsort -integer -index 1 $scores]
    set channel [open $report w]
    puts $channel [format "%-8s %s" cluster "sum of distances to the taps (um)"]
    foreach score $scores { puts $channel [format "%-8s %.1f" [lindex $score 0] [ord::dbu_to_microns [lindex $score 1]]] }
    close $channel
    return [lindex $scores 0 0]
}

proc spare_gate {cluster kind} {
    set master [dict get $::spare_kinds $kind]
    set size [string tolower [lindex [split $master _] 0]]
    [ord::get_db_block] findInst spare_${cluster}_$size
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Rewires the cone into the chosen cluster and returns the nets whose pins
# changed, new ones included. No cell is added, removed, moved or resized.
proc connect_fault {report_dir} {
    set top [ord::get_db_block]
    lassign [find_taps] taps read_hold
    set cluster [choose_cluster $taps $read_hold $report_dir/fault_eco_clusters.txt]
    set ::fault_cluster $cluster
    set flop [find_cell spare_${cluster}_flop]
    set touched {}

    dict set taps low [pin_net [find_cell spare_${cluster}_tie] L]
    dict set taps fault_qn [pin_net $flop QN]

    # Outputs first, so that every source exists when the inputs are wired
    set used {}
    foreach {kind pins output} $::cone {
        set gate [spare_gate $cluster $kind]
        set net [odb::dbNet_create $top $::new_net_prefix.$output]
        if {$net eq "NULL"} { error "fault eco: net $::new_net_prefix.$output exists already" }
        $gate setDoNotTouch 0
        foreach pin [$gate getITerms] {
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        dict set taps $output $net
        dict set touched [$net getName] $net
        lappend used $gate
    }

    foreach {kind pins output} $::cone {
        set gate [spare_gate $cluster $kind]
        foreach {pin source} $pins {
            set iterm [$gate findITerm $pin]
            set old [$iterm getNet]
            set new [dict get $taps $source]
            if {$old eq $new} continue
            if {$old ne "NULL"} { dict set touched [$old getName] $old }
            $iterm disconnect
            $iterm connect $new
            dict set touched [$new getName] $new
        }
    }

    # Sinks: the flop's D leaves its tie net, STATUS bit 2's register leaves
    # the old read value
    foreach {output sink} $::sinks {
        lassign [split $sink /] owner pin
        set inst [expr {$owner eq "flop" ? $flop : $read_hold}]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        dict set touched [$old getName] $old
        $iterm disconnect
        $iterm connect [dict get $taps $output]
    }

    foreach gate $used { $gate setDoNotTouch 1 }
    dict for {name net} $touched { mark_new $net }

    set channel [open $report_dir/fault_eco_cone.txt w]
    puts $channel "cluster $cluster, flop [$flop getName] at [lmap v [$flop getLocation] { format %.2f [ord::dbu_to_microns $v] }]"
    foreach {kind pins output} $::cone {
        set gate [spare_gate $cluster $kind]
        set places [lmap v [$gate getLocation] { format %.2f [ord::dbu_to_microns $v] }]
        set wiring [lmap {pin source} $pins { format %s=%s $pin [[dict get $taps $source] getName] }]
        puts $channel [format "%-24s %-22s %-16s %s -> %s" [$gate getName] [[$gate getMaster] getName] $places $wiring $output]
    }
    puts $channel "nets touched [dict size $touched]"
    dict for {name net} $touched { puts $channel "  $name" }
    close $channel
    return [dict values $touched]
}
