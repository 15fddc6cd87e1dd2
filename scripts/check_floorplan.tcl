# ==============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ==============================================================================

# Run from the repository root: openroad -exit scripts/check_floorplan.tcl
# CHECK_DB names the database, by default the placed one of the flow.

source flow/setup.tcl
set settings_only 1
source flow/$block/floorplan.tcl
source flow/$block/pins.tcl
unset settings_only

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} { error "no database $database" }
read_db $database
set top [ord::get_db_block]

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

set target_utilization 0.52
set target_aspect      2.0
set target_layers      M2-M7
set target_chains      9

# Stated tolerances: floorplan utilization within 1.5 points, because the core
# height is rounded up to the macro grid; core aspect within 0.5%; die within 2%
set utilization_tolerance 0.015
set aspect_tolerance      0.005
set die_aspect_tolerance  0.02

set failures 0
proc check {ok message} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $message]
    if {!$ok} { incr ::failures }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc macros_of {master} {
    lsearch -all -inline -exact -index 0 [lmap inst [$::top getInsts] { list [[$inst getMaster] getName] $inst }] $master
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

check [expr {$utilization == $target_utilization}]  "flow utilization setting $utilization is $target_utilization"
check [expr {$aspect_ratio == $target_aspect}]      "flow aspect setting $aspect_ratio is $target_aspect"
check [expr {$signal_layers eq $target_layers}]     "flow signal layers $signal_layers are $target_layers"
check [expr {[dict get $pin_sides left] eq {hdr_*} && [dict get $pin_sides right] eq {desc_*} &&
             [dict get $pin_sides bottom] eq {ctx_*}}] "flow pin sides put headers west, descriptors east, context south"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$top getCoreArea]
set die  [$top getDieArea]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($core_aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $core_aspect]
check [expr {abs($die_aspect - $target_aspect) <= $die_aspect_tolerance * $target_aspect}] \
    [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $die_aspect]

set property [odb::dbDoubleProperty_find $top floorplan_utilization]
check [expr {$property ne "NULL"}] "floorplan utilization recorded in the database"
if {$property ne "NULL"} {
    set start [$property getValue]
    check [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
        [format "utilization at floorplan %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
}

set cell_area 0.0
foreach inst [$top getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note  utilization now %.1f%% with taps, repair and scan" [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pairs of west member mirrored, east member upright, pins across the channel
proc check_pairs {master pattern channel} {
    set rams [lsort -dictionary -index 0 [lmap entry [macros_of $master] {
        set inst [lindex $entry 1]
        if {![string match $pattern [$inst getName]]} continue
        list [$inst getName] $inst
    }]]
    check [expr {[llength $rams] % 2 == 0 && [llength $rams] > 0}] "$master $pattern: [llength $rams] macros in pairs"
    foreach {west east} [lmap entry $rams { lindex $entry 1 }] {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        check [expr {[$west getOrient] eq [lindex $::pair_orient 0] && [$east getOrient] eq [lindex $::pair_orient 1] &&
                     abs($gap - $channel) < 0.5 && [[$west getBBox] yMin] == [[$east getBBox] yMin]}] \
            "pair [$west getName] [$west getOrient], [$east getName] [$east getOrient], channel [format %.2f $gap] um"
    }
    return [lmap entry $rams { lindex $entry 1 }]
}

set range_rams   [check_pairs $line_master $range_pattern $pair_channel]
set landing_rams [check_pairs $line_master $landing_pattern $pair_channel]
set count_rams   [check_pairs $count_master * $count_channel]

set row_y [lsort -unique [lmap ram [concat $range_rams $landing_rams] { [$ram getBBox] yMin }]]
check [expr {[llength $row_y] == 1}] "256x128 macros in one row"
set range_east   [tcl::mathfunc::max {*}[lmap ram $range_rams { [$ram getBBox] xMax }]]
set landing_west [tcl::mathfunc::min {*}[lmap ram $landing_rams { [$ram getBBox] xMin }]]
check [expr {$range_east < $landing_west}] "range pairs west of landing pairs"
check [expr {[tcl::mathfunc::min {*}[lmap ram $count_rams { [$ram getBBox] xMin }]] >= $landing_west}] "count strip over the landing pairs"
check [expr {[lsort -unique [lmap ram $count_rams { [$ram getBBox] yMax }]] == [$core yMax]}] "count strip flush with the north edge"

set tags [lmap entry [macros_of $tag_master] { lindex $entry 1 }]
check [expr {[llength $tags] == 4 && [lsort -unique [lmap tag $tags { $tag getOrient }]] eq $tag_orient}] "four tag macros, $tag_orient"
check [expr {[tcl::mathfunc::max {*}[lmap tag $tags { [$tag getBBox] xMax }]] < [tcl::mathfunc::min {*}[lmap ram $range_rams { [$ram getBBox] xMin }]]}] \
    "tag macros in the west zone"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row and no standard cell within the halo of a macro
set halo   [ord::microns_to_dbu $macro_halo]
set macros [lmap inst [$top getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
proc inside_halo {box} {
    foreach macro $::macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $::halo && [$box xMax] > [$mbox xMin] - $::halo &&
            [$box yMin] < [$mbox yMax] + $::halo && [$box yMax] > [$mbox yMin] - $::halo} { return 1 }
    }
    return 0
}
set rows_inside 0
foreach row [$top getRows] { incr rows_inside [inside_halo [$row getBBox]] }
check [expr {$rows_inside == 0}] "no row inside a macro halo of $macro_halo um ($rows_inside found)"
set cells_inside 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr cells_inside [inside_halo [$inst getBBox]]
}
check [expr {$cells_inside == 0}] "no cell inside a macro halo ($cells_inside found)"
set partial [llength [lmap blockage [$top getBlockages] { if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue; set blockage }]]
set caps [expr {[info exists manager_density] ? 1 : 0}]
check [expr {$partial == [llength [concat $range_rams $landing_rams $count_rams]] / 2 + $caps}] \
    "partial blockage in each pin channel and $caps density caps ($partial)"

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set edge {left xMin right xMax bottom yMin top yMax}
set misplaced {}
set ports 0
foreach port [$top getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr ports
    set side ""
    dict for {name patterns} $pin_sides {
        foreach pattern $patterns { if {[string match $pattern [$port getName]]} { set side $name } }
    }
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set on_side [expr {$side ne "" && [$box [dict get $edge $side]] == [$die [dict get $edge $side]]}]
        set layer [[lindex [[lindex [$pin getBoxes] 0] getTechLayer] 0] getRoutingLevel]
        if {!$on_side || $layer < 2 || $layer > 7} { lappend misplaced [$port getName] }
    }
}
check [expr {![llength $misplaced]}] "$ports signal pins on their sides on M2 to M7 [lrange $misplaced 0 4]"
check [expr {[$top getMinRoutingLayer] == 2 && [$top getMaxRoutingLayer] == 7}] \
    "database routing layers M[$top getMinRoutingLayer] to M[$top getMaxRoutingLayer]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flops  [lmap inst [$top getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
set plain_flops [lmap inst [$top getInsts] { if {![regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} continue; set inst }]
check [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# Loads of a net, seen through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[scan_loads [$out getNet]] }
            }
        } else {
            lappend loads $pin
        }
    }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { lappend loads $port } }
    return $loads
}

set enabled 0
foreach pin [scan_loads [[$top findBTerm scan_en] getNet]] {
    if {![string match "*BTerm*" $pin] && [[$pin getMTerm] getName] eq "SE"} { incr enabled }
}
check [expr {$enabled >= [llength $scan_flops]}] "scan_en reaches the SE pin of every scan flop ($enabled)"

# A chain runs from scan_in[i] through SI and QN pins to scan_out[i]
set chains 0
set chained 0
for {set index 0} {$index < $target_chains} {incr index} {
    set net [[$top findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
        set next NULL
        foreach load [scan_loads $net] {
            if {[string match "*BTerm*" $load] && [$load getName] eq "scan_out\[$index\]"} { incr chains; set next NULL; break }
            if {![string match "*BTerm*" $load] && [[$load getMTerm] getName] eq "SI"} { set next [[[$load getInst] findITerm QN] getNet]; incr length }
        }
        set net $next
        if {$length > [llength $scan_flops]} break
    }
    incr chained $length
}
# Before stitching (CHECK_CHAINS unset) a database without chains passes
if {$chains == 0 && !([info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS))} {
    puts "note  scan chains not stitched yet"
} else {
    check [expr {$chains == $target_chains && $chained == [llength $scan_flops]}] "$chains of $target_chains chains hold $chained scan flops"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
