# ==============================================================================
# route_check.tcl : router's check around the changed nets
# ==============================================================================

source flow/setup.tcl
source eco/s6_eco/setup.tcl
read_db $eco_dir/2_route.odb
set top [ord::get_db_block]

# ------------------------------------------------------------------------------
# Box of the changed nets
# ------------------------------------------------------------------------------

# The router in the route stage saw the kept wires as special wiring, and the
# check there runs on its own view of them; this session reads the block as
# sign-off does. The box holds every pin and global guide of the changed nets.
set boxes {}
foreach net [marked_nets] {
    if {[$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $boxes]} { error "route check: no changed net has a wire" }
set margin [dbu 5.0]
set x1 [expr {max(0, [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin)}]
set y1 [expr {max(0, [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin)}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The checker takes its box in database units
set report $::env(ROUTE_CHECK_REPORT)
file delete -force $report
drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
if {![file exists $report]} { error "route check: the checker wrote no report" }

# Each violation names its nets on a srcs line. One that touches a changed
# net counts, and the kept nets in it go to the extra list of the next round;
# the others were in the start database already.
set channel [open $report]
set violations 0
set old_violations 0
set kept {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set changed 0
    set names {}
    foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$top findNet $name]
        if {$net eq "NULL"} { set net [$top findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "route check: no net $name in the block" }
        if {[is_new $net]} { set changed 1 } else { lappend names [$net getName] }
    }
    if {!$changed} { incr old_violations; continue }
    incr violations
    foreach name $names { dict set kept $name 1 }
}
close $channel

set extra [open $::env(ECO_ROUTE_EXTRA) a]
foreach name [dict keys $kept] { puts $extra $name }
close $extra
puts "route check: box [format %.1f [um $x1]] [format %.1f [um $y1]] [format %.1f [um $x2]] [format %.1f [um $y2]] um,\
      $violations violations on changed nets, [dict size $kept] kept nets in them, $old_violations among kept nets only"
if {$violations} { exit 3 }
