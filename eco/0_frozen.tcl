# ==============================================================================
# 0_frozen.tcl : frozen block timed with the updated kit
# ==============================================================================

source flow/setup.tcl
source flow/$block/place.tcl
source flow/$block/route.tcl
source flow/corner_report.tcl
source eco/setup.tcl
set ::clock_tree_built 1
open_eco_stage $frozen_dir/6_final.odb 1

# The routed block is extracted with the updated rules, its banned cells timed
# from their own views, in the final stage's setting. No database is written,
# because extraction drops the router's patches from the wires. The repair
# stage reads this SPEF for every net whose wires the ECO keeps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/0_frozen.spef.tmp
file rename -force $eco_dir/0_frozen.spef.tmp $eco_dir/0_frozen.spef
read_spef -corner slow $eco_dir/0_frozen.spef
read_spef -corner fast $eco_dir/0_frozen.spef

report_corners [report_file 0_frozen_corners.txt]
report_placement $stage_endpoints [report_file 0_frozen]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 0_frozen_electrical.txt]
puts [exec cat [report_file 0_frozen_corners.txt] [report_file 0_frozen_timing.txt]]
