# ==============================================================================
# 3_hold.tcl : hold on the extracted wires of the routed ECO block
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/corner_report.tcl
source eco/setup.tcl
set ::clock_tree_built 1
open_eco_stage $eco_dir/3_route.odb
set top [ord::get_db_block]

# scan_en stays free, so that shift paths keep their hold check; its setup
# belongs to shift mode at 10 ns
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

# One read for each corner, or the fast corner keeps the slow one's annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/3_hold_before.spef
read_spef -corner slow $eco_dir/3_hold_before.spef
read_spef -corner fast $eco_dir/3_hold_before.spef
report_corners [report_file 3_hold_before_corners.txt]
puts [exec cat [report_file 3_hold_before_corners.txt]]

# ------------------------------------------------------------------------------
# Hold by threshold voltage
# ------------------------------------------------------------------------------

# As in the frozen flow's route repair: an LVT cell on a path below the hold
# margin is swapped to its RVT twin, which keeps footprint and pins, so that
# no wire changes, while its own setup slack stays above the guard. A cell
# that the kit update bans has no twin here, since it is not in the database.
proc slower_master {master} {
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R} name]} { return NULL }
    [ord::get_db] findMaster $name
}
set vt_passes      8
set vt_setup_guard 30
set swaps          {}
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $repair_hold_margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Paths are read whole before any other timing query, which would free them
    set candidates {}
    foreach path $paths {
        lappend candidates [lmap point [lreverse [get_property $path points]] { get_full_name [get_property $point pin] }]
    }
    set chosen {}
    foreach pins $candidates {
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[slower_master [$inst getMaster]] eq "NULL" || [get_property $pin slack_max] < $vt_setup_guard} continue
            dict set chosen [$inst getName] $inst
            break
        }
    }
    dict for {name inst} $chosen {
        set master [slower_master [$inst getMaster]]
        $inst swapMaster $master
        dict set swaps $name [$master getName]
    }
    puts [format "hold by Vt, pass %d: %d cells to RVT, hold %.1f ps, setup %.1f ps" $pass [dict size $chosen] \
        [sta::worst_slack -min] [sta::worst_slack -max]]
    if {![dict size $chosen]} break
}

# ------------------------------------------------------------------------------
# Slew by threshold voltage
# ------------------------------------------------------------------------------

# The kit update's wire capacitance left three long single-load nets of the
# landing select (an AO22 or AO32 driving an OR4 about 40 um away) at 323 to
# 332 ps of slew at SS against 320 in run signoff-5's ECO sign-off, after the
# repair's 20% margin on estimated wires. Each net whose load pin reads above
# the limit less a margin on the extracted wires gets its driver in the next
# faster flavor, which keeps footprint and pins, so that no wire changes.
proc faster_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} name] && ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} name]} { return NULL }
    [ord::get_db] findMaster $name
}
set slew_limit       320.0
set slew_margin_pct  8
set slew_passes      3
set slew_swaps       0
set_max_transition [expr {$slew_limit * (100 - $slew_margin_pct) / 100.0}] [current_design]
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
    set listing [report_file 3_hold_slew_pass$pass.txt]
    report_check_types -max_slew -violators > $listing
    set chosen {}
    set pins 0
    set lines [open $listing]
    while {[gets $lines line] >= 0} {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        incr pins
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[faster_master [$inst getMaster]] ne "NULL"} { dict set chosen [$inst getName] $inst }
        }
    }
    close $lines
    dict for {name inst} $chosen {
        set master [faster_master [$inst getMaster]]
        $inst swapMaster $master
        dict set swaps $name [$master getName]
        incr slew_swaps
    }
    puts [format "slew by Vt, pass %d: %d pins above %.0f ps, %d drivers to a faster flavor, hold %.1f ps, setup %.1f ps" \
        $pass $pins [expr {$slew_limit * (100 - $slew_margin_pct) / 100.0}] [dict size $chosen] [sta::worst_slack -min] [sta::worst_slack -max]]
    if {![dict size $chosen]} break
}
report_corners [report_file 3_hold_corners.txt]

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# Extraction dropped the router's patches from this session's database, so
# the swaps are made on a second copy of the routed database, read as written
set routed [odb::dbDatabase_create]
odb::read_db $routed $eco_dir/3_route.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master_name} $swaps {
    set inst   [$routed_block findInst $name]
    set master [$routed findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "swap of $name to $master_name names no cell or master" }
    $inst swapMaster $master
}
odb::write_db $routed $eco_dir/3_hold.odb.tmp
file rename -force $eco_dir/3_hold.odb.tmp $eco_dir/3_hold.odb

set report [open [report_file 3_hold.txt] w]
puts $report "cells swapped [dict size $swaps], [expr {[dict size $swaps] - $slew_swaps}] of them to RVT for hold and $slew_swaps to a faster flavor for slew"
dict for {name master_name} $swaps { puts $report "  $name $master_name" }
close $report
puts [exec cat [report_file 3_hold.txt] [report_file 3_hold_corners.txt]]
