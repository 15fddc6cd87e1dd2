# ==============================================================================
# floorplan.tcl : netlist to sized core, macros, pins and taps
# ==============================================================================

source flow/setup.tcl

read_lefs $place_vts
read_libs slow $place_vts
read_verilog $build_dir/1_synth.v
link_design $design_top
set_dont_use $dont_use_place

# Synthesis buffers are left to the placement repair
remove_buffers
source flow/scan_swap.tcl
read_constraints $func_sdc

# ------------------------------------------------------------------------------
# Block floorplan
# ------------------------------------------------------------------------------

source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros

save_stage 2_floorplan.odb
