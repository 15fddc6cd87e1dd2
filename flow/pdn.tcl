# ==============================================================================
# pdn.tcl : power grid and its connectivity check
# ==============================================================================

source flow/setup.tcl
open_stage 2_floorplan.odb

source flow/$block/pdn.tcl

# Every supply pin reaches the grid and the grid reaches the M9 pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file 2_pdn_$net.rpt]
}

save_stage 2_pdn.odb
