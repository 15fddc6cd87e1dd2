# ==============================================================================
# global_place.tcl : timing-driven global placement and setup checks
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
open_stage 2_pdn.odb slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports skips scan_en, which is under case analysis
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Pins go where a quadratic placement without them wants them, on their sides
global_placement -skip_io -skip_nesterov_place -density $place_density
source flow/$block/pins.tcl
global_placement -timing_driven -density $place_density

# Cells that a block places by its own script once the logic is spread
if {[info exists after_global_place]} { source $after_global_place }
global_connect
estimate_parasitics -placement

# The legalizer takes a partial blockage for a full one, so the channel
# blockages turn soft once global placement has spread the cells
foreach blockage [[ord::get_db_block] getBlockages] { $blockage setSoft }

# A legal placement lets the floorplan check and the early sign-off judge taps and halos
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_constraints
check_macros
check_supplies
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

save_stage 3_global_place.odb
