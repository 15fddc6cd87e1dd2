# ==============================================================================
# 3_setup.tcl : setup on the extracted wires of the routed release 1.1 block
# ==============================================================================

# The kit update's route and hold stages route every signal net again from
# new global guides, which are not timing driven. In run eco2-2 that gave the
# landing net of u_address.r7_address[63] 20.6 fF against the kit update's
# 8.9, and the path missed setup at SS by 26 ps after routing, though the
# repair stage had left +30.1 ps. Cells on a path below the target here get
# the next faster flavor, which keeps footprint and pins, so that no wire
# changes, while every path through the cell keeps the hold guard.

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/corner_report.tcl
source eco/eco2/setup.tcl
set ::clock_tree_built 1
open_eco_stage $eco_dir/3_hold.odb
set top [ord::get_db_block]

# As in the hold stage: scan_en stays free, and its setup belongs to shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

# One read for each corner, or the fast corner keeps the slow one's annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/3_setup_before.spef
read_spef -corner slow $eco_dir/3_setup_before.spef
read_spef -corner fast $eco_dir/3_setup_before.spef
report_corners [report_file 3_setup_before_corners.txt]
puts [exec cat [report_file 3_setup_before_corners.txt]]

# ------------------------------------------------------------------------------
# Setup by threshold voltage
# ------------------------------------------------------------------------------

# The target keeps the route repair's margin against sign-off's own timing;
# the hold guard keeps a swapped cell off every path within it of a hold miss
set setup_target  [expr {$repair_setup_margin + 5}]
set hold_guard    20
set setup_passes  8

proc faster_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} name] && ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} name]} { return NULL }
    foreach pattern $::dont_use_place { if {[string match $pattern $name]} { return NULL } }
    [ord::get_db] findMaster $name
}

# Clock tree cells, clock gates and registers keep their flavor: a swap there
# moves the clock or the launch of every path from the register
proc swappable {inst} {
    set master [$inst getMaster]
    foreach pattern {SDF* DFF* DHL* DLL* ICG*} { if {[string match $pattern [$master getName]]} { return 0 } }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    expr {[faster_master $master] ne "NULL"}
}

set swaps {}
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Paths are read whole before any other timing query, which would free them
    set candidates {}
    foreach path $paths {
        set points {}
        set previous_arrival ""
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set pin [get_property $point pin]
            if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
                lappend points [list [get_full_name $pin] [expr {$arrival - $previous_arrival}]]
            }
            set previous_arrival $arrival
        }
        lappend candidates $points
    }
    # On each path, the slowest stage whose cell can be swapped within the guard
    set chosen {}
    foreach points $candidates {
        foreach point [lsort -real -decreasing -index 1 $points] {
            lassign $point name delay
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![swappable $inst] || [get_property $pin slack_min] < $hold_guard} continue
            dict set chosen [$inst getName] $inst
            break
        }
    }
    dict for {name inst} $chosen {
        set master [faster_master [$inst getMaster]]
        $inst swapMaster $master
        dict set swaps $name [$master getName]
    }
    puts [format "setup by Vt, pass %d: %d paths below %.0f ps, %d cells to a faster flavor, setup %.1f ps, hold %.1f ps" \
        $pass [llength $candidates] $setup_target [dict size $chosen] [sta::worst_slack -max] [sta::worst_slack -min]]
    if {![dict size $chosen]} break
}
report_corners [report_file 3_setup_corners.txt]

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# Extraction dropped the router's patches from this session's database, so
# the swaps are made on a second copy of the hold stage's database, read as
# written
set routed [odb::dbDatabase_create]
odb::read_db $routed $eco_dir/3_hold.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master_name} $swaps {
    set inst   [$routed_block findInst $name]
    set master [$routed findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "swap of $name to $master_name names no cell or master" }
    $inst swapMaster $master
}
odb::write_db $routed $eco_dir/3_setup.odb.tmp
file rename -force $eco_dir/3_setup.odb.tmp $eco_dir/3_setup.odb

set report [open [report_file 3_setup.txt] w]
puts $report "cells swapped [dict size $swaps] to a faster flavor for setup"
dict for {name master_name} $swaps { puts $report "  $name $master_name" }
close $report
puts [exec cat [report_file 3_setup.txt] [report_file 3_setup_corners.txt]]
