# ==============================================================================
# floorplan.tcl : orc_cache_s6 macros, pins, blockages and taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set utilization   0.52
set aspect_ratio  2.0
set core_margin   2.16
set macro_grid    2.16
set macro_halo    1.08
set pair_channel  10.0
set count_channel 10.0
set tag_gap       2.16
set tag_anchor    {6.048 48.384}
set strap_period  10.8
set count_gap     2.16
set row_step      1.08

# Width left beside macros and channels, shared out from west to east
set west_share    0.45
set compare_share 0.25
set tag_position  0.35

set line_master     fakeram_256x128
set count_master    fakeregfile_128x64
set tag_master      fakeram7_64x28
set range_pattern   u_line_ram*
set landing_pattern u_landing_ram*

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# Most cells allowed in a macro pin channel, in percent
set channel_density 50


# Line and count macros pair up west member first, tags face the header pins
set pair_orient {MY R0}
set tag_orient  R0

# The floorplan check reads the settings alone
if {[info exists ::settings_only]} return

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

lassign [size_core $utilization $aspect_ratio $core_margin $macro_grid] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set top         [ord::get_db_block]

proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [$::top getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# Lower left corner at or east of x on the site and M5 track grid, and on the M4
# track grid in y; returns the east edge
proc place_at {inst x y orient} {
    set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
    set y [expr {round($y / 0.048) * 0.048}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    return [um [[$inst getBBox] xMax]]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [um [$cell getWidth]] [um [$cell getHeight]]
}

# ------------------------------------------------------------------------------
# Macro row, west to east
# ------------------------------------------------------------------------------

lassign [master_size $line_master]  line_width line_height
lassign [master_size $count_master] count_width count_height
lassign [master_size $tag_master]   tag_width tag_height

set range_rams   [macros_of $line_master $range_pattern]
set landing_rams [macros_of $line_master $landing_pattern]
set count_rams   [macros_of $count_master]
set tag_rams     [macros_of $tag_master]
if {[llength $range_rams] != 4 || [llength $landing_rams] != $slots || $slots % 2 || [llength $tag_rams] != 4} {
    error "macro query found [llength $range_rams] range, [llength $landing_rams] landing and [llength $tag_rams] tag macros"
}

set pair_width [expr {2 * $line_width + $pair_channel}]
set pair_count [expr {([llength $range_rams] + [llength $landing_rams]) / 2}]
set leftover   [expr {$core_width - $tag_width - $pair_count * $pair_width}]
set west_zone  [expr {$leftover * $west_share}]

# The count strip takes the north edge and the row sits just below it, so the
# context logic keeps what is left south of the row
set row_y [expr {$core_y0 + floor(($core_height - $count_height - $count_gap - $line_height) / $row_step) * $row_step}]

# Each pair faces its pins into a shared channel: west member mirrored, east member upright
proc place_pairs {rams x y channel} {
    foreach {west east} $rams {
        set channel_x [place_at $west $x $y [lindex $::pair_orient 0]]
        set x [place_at $east [expr {$channel_x + $channel}] $y [lindex $::pair_orient 1]]
        lappend ::pin_channels [list $channel_x $y [um [[$east getBBox] xMin]] [um [[$east getBBox] yMax]]]
    }
    return $x
}

set pin_channels {}
set range_x   [expr {$core_x0 + $west_zone + $tag_width}]
set compare_x [place_pairs $range_rams $range_x $row_y $pair_channel]
set landing_x [expr {$compare_x + $leftover * $compare_share}]
set east_x    [place_pairs $landing_rams $landing_x $row_y $pair_channel]

# ------------------------------------------------------------------------------
# Tag macros, west zone beside the header pins
# ------------------------------------------------------------------------------

set tag_x [expr {$core_x0 + $west_zone * $tag_position}]
set tag_y [expr {$row_y + ($line_height - 4 * $tag_height - 3 * $tag_gap) / 2}]

# The tag banks draw the most current per area. The column keeps the frozen
# block's place against the M5 and M6 straps, which repeat every 10.8 um, so
# that as many straps cross each bank.
set tag_x [expr {[lindex $tag_anchor 0] + round(($tag_x - [lindex $tag_anchor 0]) / $strap_period) * $strap_period}]
set tag_y [expr {[lindex $tag_anchor 1] + round(($tag_y - [lindex $tag_anchor 1]) / $strap_period) * $strap_period}]
foreach ram $tag_rams {
    place_at $ram $tag_x $tag_y $tag_orient
    set tag_y [expr {$tag_y + $tag_height + $tag_gap}]
}

# ------------------------------------------------------------------------------
# Count strip, flush with the north edge over the landing pairs
# ------------------------------------------------------------------------------

set strip_width [expr {[llength $count_rams] / 2 * (2 * $count_width + $count_channel)}]
set strip_x     [expr {($landing_x + $east_x - $strip_width) / 2}]
place_pairs $count_rams $strip_x [expr {$core_y1 - $count_height}] $count_channel

# The gap between the strip and the row is too thin for logic, so it is kept
# for the wires that leave the count pins
set strip_box [odb::dbBlockage_create $top [dbu $strip_x] [dbu [expr {$row_y + $line_height}]] \
    [dbu [expr {$strip_x + $strip_width}]] [dbu [expr {$core_y1 - $count_height}]]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/orc_cache_s6/pins.tcl

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# The pin channels carry every macro's signals on M4, so their cells stay sparse
foreach channel $pin_channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $top [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $channel_density
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows shorter than the tapcell minimum next to macros get a tap at each end
set tapped {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
set tap [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$top getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set inside 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] { if {$x >= [$box xMin] && $x < [$box xMax]} { set inside 1 } }
    }
    if {$inside} continue
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap getWidth]}]] {
        set cell [odb::dbInst_create $top $tap TAP_SHORT_ROW_[incr added]]
        $cell setOrient [$row getOrient]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
    }
}
puts "short rows: $added taps added"
