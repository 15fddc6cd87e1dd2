# ==============================================================================
# route_repair_save.tcl : Vt swaps of the route repair on the routed database
# ==============================================================================

source flow/setup.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set swap_file [report_file 5_3_repair_swaps.txt]
if {![file exists $swap_file]} { error "route repair left no swap list" }
open_stage 5_2_route.odb
set top [ord::get_db_block]

set swaps [open $swap_file]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst   [$top findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "swap $line names no cell or master" }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "route repair: $count Vt swaps applied to the routed database"
save_stage 5_3_repair.odb
