# ==============================================================================
# pins.tcl : orc_cache pins by side, placed against the macros
# ==============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Ports by side, as the data flows
set pin_sides {
    left   {hdr_*}
    right  {desc_*}
    bottom {ctx_*}
    top    {apb_* post_* clk rst_n scan_*}
}
if {[info exists ::settings_only]} return

proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }

proc macro_extent {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
lassign [macro_extent fakeram_256x128]    row_x0 row_y0 row_x1 row_y1
lassign [macro_extent fakeregfile_128x64] strip_x0 strip_y0 strip_x1 strip_y1

# West and east along the macro row
set_io_pin_constraint -region left:$row_y0-$row_y1  -pin_names [port_names [dict get $pin_sides left]]
set_io_pin_constraint -region right:$row_y0-$row_y1 -pin_names [port_names [dict get $pin_sides right]]
set_io_pin_constraint -region bottom:*              -pin_names [port_names [dict get $pin_sides bottom]]

# North: APB at the west end, then posts, clocks, resets and scan up to the count strip
set apb_end  [expr {$core_x0 + 0.3 * ($strip_x0 - $core_x0)}]
set post_end [expr {$strip_x0 - 10.0}]
set_io_pin_constraint -region top:$core_x0-$apb_end      -pin_names [port_names {apb_*}]
set_io_pin_constraint -region top:$apb_end-$post_end -pin_names [port_names {post_* clk rst_n scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
