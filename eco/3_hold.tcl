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
puts $report "cells swapped to RVT [dict size $swaps]"
dict for {name master_name} $swaps { puts $report "  $name $master_name" }
close $report
puts [exec cat [report_file 3_hold.txt] [report_file 3_hold_corners.txt]]
