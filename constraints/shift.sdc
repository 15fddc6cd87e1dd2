# ==============================================================================
# shift.sdc : orc_cache scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Shift runs at 100 MHz. The crossings and resets keep the functional core
# period, which a speed grade sets in CORE_PERIOD (ps).
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1176}]

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_clk]

# ------------------------------------------------------------------------------
# clk : every core port at 20% of the period
# ------------------------------------------------------------------------------

set core_inputs [get_ports {hdr_valid hdr_data[*] post_valid post_data[*] ctx_out_ready ctx_in_valid ctx_in_data[*]
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {desc_valid desc_data[*] post_ready ctx_out_valid ctx_out_data[*] ctx_in_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# apb_clk : APB4 slave and its chain at 20% of the period
# ------------------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[8]}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0    $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan enable, both domains
# ------------------------------------------------------------------------------

# scan_en is timed as data in this mode, not held by case analysis: its setup
# and hold from the port to the SE pin of every scan flop and clock gate, in
# either domain, at the 10 ns shift clock. With scan_en free, this mode also
# times the flops' functional inputs at 10 ns. The delay against each clock
# also reaches the other domain's SE pins; the crossings' bound below holds
# that leg to one core period, which a 2,000 ps budget cannot meet, so those
# legs miss setup (signoff/pending).
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay {*}$apb_outside  -max 2000 [get_ports scan_en] -add_delay
set_input_delay {*}$apb_outside  -min 0    [get_ports scan_en] -add_delay

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset pin is asynchronous and enters through its own two-flop
# synchronizer, so it is bounded to one core period and has no hold check.
set reset_inputs [get_ports {rst_n apb_rst_n}]
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# clk and apb_clk crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a toggle handshake through
# two-flop synchronizers with its data held stable, so each direction is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
