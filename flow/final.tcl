# ==============================================================================
# final.tcl : final checks, database, DEF, netlist and extracted timing
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/corner_report.tcl
source flow/$block/route.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR); file mkdir $build_dir/reports }
set ::clock_tree_built 1
open_stage 5_3_repair.odb {slow fast}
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

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF come first
save_stage 6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef

# One read for each corner, or the fast corner keeps the slow one's
# annotation
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# ------------------------------------------------------------------------------
# Reports, functional mode
# ------------------------------------------------------------------------------

report_placement $stage_endpoints [report_file 6_final]
report_corners [report_file 6_final_corners.txt]
report_clock_skew -scenes slow > [report_file 6_final_skew.txt]
report_clock_skew -scenes fast >> [report_file 6_final_skew.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_final_electrical.txt]
puts [exec cat [report_file 6_final_corners.txt] [report_file 6_final_timing.txt] [report_file 6_final_area.txt]]
