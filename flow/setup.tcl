# ==============================================================================
# setup.tcl : kit files and shared procedures of the flow
# ==============================================================================

set block     [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "orc_cache"}]
set build_dir build/$block

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site     asap7sc7p5t

# Liberty corners by role
set corner_tag {slow SS typical TT fast FF}

proc cell_lefs {vts} {
    lmap vt $vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $::kit_dir $vt }
}

proc cell_libs {corner vts} {
    set tag [dict get $::corner_tag $corner]
    set files {}
    foreach vt $vts {
        set flavor [dict get {L LVT R RVT SL SLVT} $vt]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $tag]
        }
    }
    return $files
}

# The SRAM models have one typical view, used at every corner
proc macro_lefs {} { lmap name $::macro_masters { format %s/lef/%s.lef $::kit_dir $name } }
proc macro_libs {} { lmap name $::macro_masters { format %s/lib/NLDM/%s.lib $::kit_dir $name } }

source flow/$block/setup.tcl

# ------------------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------------------

proc read_lefs {vts} {
    read_lef $::tech_lef
    foreach lef [concat [cell_lefs $vts] [macro_lefs]] { read_lef $lef }
}

proc read_libs {corners vts} {
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libs $corner $vts] [macro_libs]] { read_liberty -corner $corner $lib }
    }
}

# Every object that the SDC names must exist, so a warning of an empty match stops the stage
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-\d+\][^\n]*(not found|matched nothing|no valid objects)[^\n]*} $log line]} {
        error "$sdc names a missing object: $line"
    }
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the stage
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} { error "check_setup reports problems" }
}

proc open_stage {file {corners {}}} {
    read_db $::build_dir/$file
    if {![llength $corners]} return
    read_libs $corners $::place_vts
    set_dont_use $::dont_use_place
    read_constraints $::func_sdc
    set_wire_rc_kit
}

# Uncertainty set on a pin replaces the clock's for both checks, and a check
# that the pin's setting leaves out then reads zero: a guard of one check
# therefore restates the SDC's value of the other on the same pins.

# Extra hold uncertainty, for the flow's repair only, at the clock pins that a
# guard file lists (pin and guard in ps), and its removal
proc hold_guard {file apply} {
    set guards [open $file]
    while {[gets $guards line] >= 0} {
        lassign $line pin guard
        set value [expr {$apply ? $::hold_uncertainty + $guard : $::hold_uncertainty}]
        set_clock_uncertainty -hold $value [get_pins $pin]
        set_clock_uncertainty -setup $::setup_uncertainty [get_pins $pin]
    }
    close $guards
}

# Extra setup uncertainty, for the flow's repair only, at the clock pins of
# the registers and macros that end the guarded pipeline stages, and its
# removal. Repairs after placement work to zero slack elsewhere, and these
# stages keep the plan's margin for the kit update only through the guard.
proc stage_guard {apply} {
    set clock_pins {}
    foreach stage $::guarded_stages {
        foreach pin [get_pins [dict get $::stage_endpoints $stage]] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            foreach name {CLK clk wclk rclk} {
                set clock [get_pins -quiet $cell/$name]
                if {[llength $clock]} { dict set clock_pins $cell/$name $clock }
            }
        }
    }
    if {![dict size $clock_pins]} { error "stage guard: no clock pin found" }
    set value [expr {$apply ? $::setup_uncertainty + $::stage_guard : $::setup_uncertainty}]
    set_clock_uncertainty -setup $value [dict values $clock_pins]
    set_clock_uncertainty -hold $::hold_uncertainty [dict values $clock_pins]
    return [dict size $clock_pins]
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis
proc set_wire_rc_kit {} {
    source $::kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {file} {
    write_db $::build_dir/$file.tmp
    file rename -force $::build_dir/$file.tmp $::build_dir/$file
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

proc um  {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um}  { ord::microns_to_dbu $um }

# Core of the given utilization and aspect, its height a multiple of grid
proc size_core {utilization aspect margin grid} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
    }
    set height [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization / $aspect) / $grid - 1e-9) * $grid}]
    set width  [expr {$aspect * $height}]
    initialize_floorplan -site $::site \
        -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    source $::kit_dir/openRoad/make_tracks.tcl

    set report [open [report_file 2_floorplan_size.txt] w]
    puts $report [format "cell area     %10.1f um2" $cell_area]
    puts $report [format "macro area    %10.1f um2" $macro_area]
    puts $report [format "core          %10.2f x %.2f um" $width $height]
    puts $report [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
    close $report

    # Kept in the database for the floorplan check of later stages
    odb::dbDoubleProperty_create [ord::get_db_block] floorplan_utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
    return [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
}

# Every macro placed and fixed inside the core, on the manufacturing grid, overlapping none
proc check_macros {} {
    set core   [[ord::get_db_block] getCoreArea]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set boxes  {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance sits on a net of its kind
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set kind [[$pin getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne $kind} { incr open }
        }
    }
    if {$open} { error "$open supply pins are not on a supply net" }
    puts "check_supplies: every supply pin connected"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Timing by corner, the worst path of each pipeline stage, area and cell counts
proc report_placement {stages prefix} {
    report_worst_slack -max -digits 1 > $prefix\_timing.txt
    report_tns -max -digits 1        >> $prefix\_timing.txt
    report_worst_slack -min -digits 1 >> $prefix\_timing.txt
    report_tns -min -digits 1        >> $prefix\_timing.txt

    set timing [open $prefix\_timing.txt a]
    puts $timing "\nworst setup path by pipeline stage, slow corner"
    foreach {stage pattern} $stages {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "stage '$stage': no pin matches $pattern" }
        set path [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0]
        puts $timing [format "  %-24s %8.1f ps  %s -> %s" $stage [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $timing

    report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $prefix\_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $prefix\_paths.txt
    foreach {stage pattern} $stages {
        report_checks -path_delay max -scenes slow -to [get_pins $pattern] -fields {slew cap fanout} -digits 1 >> $prefix\_paths.txt
    }

    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        dict incr counts [expr {[[$inst getMaster] isBlock] ? "macro" :
                                [regexp {^TAPCELL} $master] ? "tap" :
                                [regexp {^SDFH} $master] ? "scan flop" :
                                [regexp {^(BUF|INV|HB)} $master] ? "buffer or inverter" : "other logic"}]
    }
    utl::teeStringBegin
    report_design_area
    set design_area [utl::teeStringEnd]
    set area [open $prefix\_area.txt w]
    puts -nonewline $area $design_area
    dict for {kind count} $counts { puts $area [format "%-20s %8d" $kind $count] }
    puts $area [format "%-20s %8d" "placed cells" [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts macro] - [dict get $counts tap]}]]
    close $area
}

proc report_file {name} { return $::build_dir/reports/$name }
file mkdir $build_dir/reports
