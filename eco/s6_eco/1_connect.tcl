# ==============================================================================
# 1_connect.tcl : spare cone wired, judged on estimated wires
# ==============================================================================

source flow/setup.tcl
source flow/$block/route.tcl
source eco/s6_eco/setup.tcl
source eco/s6_eco/connect.tcl
set ::clock_tree_built 1
open_eco_stage $start_db
set top [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

set touched [connect_fault $eco_dir/reports]
puts [exec cat $eco_dir/reports/fault_eco_clusters.txt $eco_dir/reports/fault_eco_cone.txt]

# ------------------------------------------------------------------------------
# Timing on estimated wires
# ------------------------------------------------------------------------------

# The new paths end at the spare flop and at STATUS bit 2's register, and
# start at the taps' registers; the rest of the block keeps its extracted wires
# in sign-off, so only these paths are judged here
estimate_parasitics -placement
set cluster_gates [get_cells [lmap {kind pins output} $cone { [spare_gate $fault_cluster $kind] getName }]]
set new_nets [get_pins -of_objects $cluster_gates -filter "direction == output"]
set report [report_file 1_connect_timing.txt]
set channel [open $report w]
close $channel
foreach {delay corner} {max slow min fast min slow} {
    report_checks -through $new_nets -path_delay $delay -corner $corner -format end -group_path_count 12 >> $report
}
report_checks -through [get_nets $new_net_prefix.fault_next] -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_checks -through [get_nets $new_net_prefix.status_bit] -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_checks -through [get_nets $new_net_prefix.fault_next] -path_delay min -corner fast -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

save_eco_stage 1_connect.odb
