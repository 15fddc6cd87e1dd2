# ==============================================================================
# slvt_share.tcl : share of SLVT cells in a database or netlist
# ==============================================================================

# Taps, fillers and decaps carry no logic and are left out of both counts
proc count_flavors {masters} {
    set counts {L 0 R 0 SL 0}
    foreach master $masters {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} { dict incr counts $flavor }
    }
    return $counts
}

proc slvt_share {counts} {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}
}

proc report_slvt_share {counts limit} {
    set share [slvt_share $counts]
    set line [format "cells %d, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%% (limit %.1f%%)" \
        [tcl::mathop::+ {*}[dict values $counts]] [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
    puts $line
    if {$share > $limit} { error "SLVT share [format %.1f $share]% is over $limit%" }
    return $line
}

proc database_masters {} { lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName } }

proc netlist_masters {file} {
    set channel [open $file]
    set masters [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+)\s} [read $channel]]
    close $channel
    lmap {line master} $masters { set master }
}

# Standalone: SLVT_INPUT names an .odb or a .v
if {[info exists ::env(SLVT_INPUT)]} {
    set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
    if {[file extension $::env(SLVT_INPUT)] eq ".odb"} {
        read_db $::env(SLVT_INPUT)
        report_slvt_share [count_flavors [database_masters]] $limit
    } else {
        report_slvt_share [count_flavors [netlist_masters $::env(SLVT_INPUT)]] $limit
    }
}
