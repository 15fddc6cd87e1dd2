# ==============================================================================
# 3_final.tcl : final checks, views and timing of the metal-only ECO
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/corner_report.tcl
source flow/scan_order.tcl
source eco/s6_eco/setup.tcl
set ::clock_tree_built 1
open_eco_stage $eco_dir/2_route.odb
set top [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
if {![design_is_routed]} { error "nets are left unrouted" }
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file 6_final_$net.rpt]
}

set banned [banned_masters]
set remaining 0
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] in $banned} { incr remaining }
}
if {$remaining} { error "$remaining banned cells in the final database" }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain lengths as the flow's tree stage reports them, traced from each scan
# input, for the shift test
set report [open [report_file 6_final_scan_chains.txt] w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first and last flop"]
dict for {clock indices} $scan_order::scan_chains {
    foreach chain $indices {
        lassign [scan_order::trace $chain] head flops
        puts $report [format "%-6s %-8s %7d  %s %s" $chain $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
}
close $report
puts [exec cat [report_file 6_final_scan_chains.txt]]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF come first
save_eco_stage 6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $physical_cells $eco_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/6_final.spef

# One read for each corner, or the fast corner keeps the slow one's
# annotation
read_spef -corner slow $eco_dir/6_final.spef
read_spef -corner fast $eco_dir/6_final.spef

# ------------------------------------------------------------------------------
# Reports, functional mode
# ------------------------------------------------------------------------------

report_placement $stage_endpoints [report_file 6_final]
report_corners [report_file 6_final_corners.txt]
report_clock_skew -scenes slow > [report_file 6_final_skew.txt]
report_clock_skew -scenes fast >> [report_file 6_final_skew.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_final_electrical.txt]
# The new register's D and that of STATUS bit 2's read register
set new_d [get_pins -of_objects [get_nets {u_apb_regs.fault_eco.fault_next u_apb_regs.fault_eco.status_bit}] -filter "direction == input"]
report_checks -to $new_d -path_delay max -scenes slow -format end -group_path_count 30 > [report_file 6_final_changed.txt]
report_checks -to $new_d -path_delay min -scenes fast -format end -group_path_count 30 >> [report_file 6_final_changed.txt]
report_checks -to $new_d -path_delay min -scenes slow -format end -group_path_count 30 >> [report_file 6_final_changed.txt]

# Every path from the new register, its scan successor's SI included
set new_flop [get_cells -of_objects [get_pins -of_objects [get_nets u_apb_regs.fault_eco.fault_next] -filter "direction == input"]]
report_checks -from $new_flop -path_delay max -scenes slow -format end -group_path_count 30 >> [report_file 6_final_changed.txt]
report_checks -from $new_flop -path_delay min -scenes fast -format end -group_path_count 30 >> [report_file 6_final_changed.txt]
puts [exec cat [report_file 6_final_corners.txt] [report_file 6_final_timing.txt] [report_file 6_final_area.txt] [report_file 6_final_changed.txt]]
