# ==============================================================================
# spares.tcl : spare gates and flops for metal-only fixes
# ==============================================================================

# A cluster of gates and one scan flop sits at each point of a grid over the
# core, moved off the macros. Gate inputs are tied low and the gates are
# dont_touch, so that no repair removes them. The flop is left free for the
# tree builder, which stops on a dont_touch sink, and the scan stitch takes it
# into a chain like any other flop.
set spare_gates {
    INVx2_ASAP7_75t_L
    BUFx2_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L
    OR2x2_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L
    OAI22x1_ASAP7_75t_L
}
set spare_flop    SDFHx1_ASAP7_75t_L
set spare_tie     TIELOx1_ASAP7_75t_L
set spare_columns 8
set spare_rows    3

set top   [ord::get_db_block]
set db    [ord::get_db]
set cluster_width 0
foreach master [concat $spare_gates $spare_flop $spare_tie] { incr cluster_width [[$db findMaster $master] getWidth] }
set core  [$top getCoreArea]
set row_h [[lindex [$top getRows] 0] getBBox]
set row_h [expr {[$row_h yMax] - [$row_h yMin]}]

# ------------------------------------------------------------------------------
# Nets the spares join
# ------------------------------------------------------------------------------

set clock_net [[$top findBTerm clk] getNet]
set enable_net NULL
foreach inst [$top getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set enable_net [[$inst findITerm SE] getNet]; break }
}
if {$enable_net eq "NULL"} { error "spares: no scan flop to take scan_en from" }

# ------------------------------------------------------------------------------
# Free points
# ------------------------------------------------------------------------------

# Macros and the pin channels between them, where the macro pins escape
set blocked {}
foreach inst [$top getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [dbu 2.0]}] [expr {[$box yMin] - [dbu 2.0]}] \
                          [expr {[$box xMax] + [dbu 2.0]}] [expr {[$box yMax] + [dbu 2.0]}]]
}
foreach blockage [$top getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    expr {$x > [$::core xMin] + [dbu 3.0] && $x < [$::core xMax] - [dbu 3.0] - $::cluster_width &&
          $y > [$::core yMin] + [dbu 3.0] && $y < [$::core yMax] - [dbu 3.0]}
}

# Nearest free point on a spiral of 1 um steps
proc free_point {x y} {
    for {set step 0} {$step < 200} {incr step} {
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1} {
            set px [expr {$x + $dx * [dbu $step]}]
            set py [expr {$y + $dy * [dbu $step]}]
            if {[is_free $px $py] && [is_free [expr {$px + $::cluster_width}] $py]} { return [list $px $py] }
        }
    }
    error "spares: no free point near [um $x] [um $y]"
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set count  0
set untouched {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $width / $spare_columns)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $height / $spare_rows)}]
        lassign [free_point $x $y] x y
        set cluster [incr count]

        set tie [odb::dbInst_create $top [$db findMaster $spare_tie] spare_${cluster}_tie]
        set tie_net [odb::dbNet_create $top spare_${cluster}_low]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]

        foreach master $spare_gates {
            set name spare_${cluster}_[string tolower [lindex [split $master _] 0]]
            set gate [odb::dbInst_create $top [$db findMaster $master] $name]
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal]} { $pin connect $tie_net }
            }
            lappend members $gate
            lappend untouched $gate
        }

        set flop [odb::dbInst_create $top [$db findMaster $spare_flop] spare_${cluster}_flop]
        set output [odb::dbNet_create $top spare_${cluster}_flop_qn]
        [$flop findITerm QN]  connect $output
        [$flop findITerm SI]  connect $output
        [$flop findITerm D]   connect $tie_net
        [$flop findITerm SE]  connect $enable_net
        [$flop findITerm CLK] connect $clock_net
        lappend members $flop

        set offset 0
        foreach inst $members {
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [[$inst getMaster] getWidth]
        }
    }
}

# Supplies join before dont_touch, which global_connect skips
global_connect
foreach gate $untouched { $gate setDoNotTouch 1 }
puts "spares: $count clusters of [llength $spare_gates] gates, one flop and a tie"
