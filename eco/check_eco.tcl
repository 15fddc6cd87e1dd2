# ==============================================================================
# check_eco.tcl : ECO database against the frozen one
# ==============================================================================

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

foreach name {ECO_DB FROZEN_DB BANNED} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL  $name: no file [expr {[info exists ::env($name)] ? $::env($name) : {given}}]"
        puts "CHECK ECO FAIL: cannot run"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

read_db $::env(ECO_DB)
set eco [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
set frozen [[$frozen_db getChip] getBlock]

puts "ECO database     $::env(ECO_DB)"
puts "frozen database  $::env(FROZEN_DB)"

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

set channel [open $::env(BANNED)]
set banned {}
foreach name [split [read $channel] \n] {
    if {[string trim $name] ne ""} { dict set banned [string trim $name] 0 }
}
close $channel
if {![dict size $banned]} { fail "$::env(BANNED) lists no cell" }

set count 0
foreach inst [$eco getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        dict incr banned $master
        incr count
    }
}
dict for {master number} $banned {
    if {$number} { puts [format "      %-24s %6d instances" $master $number] }
}
if {$count} { fail "$count banned instances" } else { puts "pass  no banned instance ([dict size $banned] banned cells)" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set found [$inst getName] "[[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
    }
    return $found
}

set before [macros $frozen]
set after  [macros $eco]
set moved 0
dict for {name place} $before {
    if {![dict exists $after $name]} {
        fail "macro $name removed"
        incr moved
    } elseif {[dict get $after $name] ne $place} {
        fail "macro $name was $place, is [dict get $after $name]"
        incr moved
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        fail "macro $name added"
        incr moved
    }
}
if {![dict size $before]} {
    fail "the frozen database holds no macro"
} elseif {!$moved} {
    puts "pass  [dict size $before] macros in their frozen place and orientation"
}

# ------------------------------------------------------------------------------
# Supply wiring
# ------------------------------------------------------------------------------

proc shapes {block net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return "" }
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                dict incr found "via [$via getName] $corners"
            } else {
                dict incr found "[[$box getTechLayer] getName] $corners [$box getWireShapeType]"
            }
        }
    }
    return $found
}

foreach net_name {VDD VSS} {
    set before [shapes $frozen $net_name]
    set after  [shapes $eco $net_name]
    if {![dict size $before] || ![dict size $after]} {
        fail "$net_name has no special wiring in the [expr {[dict size $before] ? {ECO} : {frozen}}] database"
        continue
    }
    set differences {}
    dict for {shape number} $before {
        set now [expr {[dict exists $after $shape] ? [dict get $after $shape] : 0}]
        if {$now != $number} { lappend differences "$shape: $number before, $now after" }
    }
    dict for {shape number} $after {
        if {![dict exists $before $shape]} { lappend differences "$shape: 0 before, $number after" }
    }
    set total [tcl::mathop::+ {*}[dict values $before]]
    if {[llength $differences]} {
        fail "$net_name special wiring: [llength $differences] of $total shapes differ, first [lindex $differences 0]"
    } else {
        puts "pass  $net_name special wiring unchanged ($total shapes)"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "CHECK ECO FAIL: $failures failures"
    exit 1
}
puts "CHECK ECO PASS"
