# ==============================================================================
# corner_report.tcl : setup and hold figures for each corner
# ==============================================================================

# Worst slack and total negative slack of setup at the slow corner and of
# hold at both, one line each
proc report_corners {file} {
    set report [open $file w]
    foreach {corner side check} {slow max setup slow min hold fast min hold fast max setup} {
        set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
            get_property $path slack
        }]
        set worst [tcl::mathfunc::min {*}$slacks]
        set total [tcl::mathop::+ 0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
        puts $report [format "%-5s %-5s  WNS %8.1f ps  TNS %10.1f ps  endpoints %6d" $corner $check $worst $total [llength $slacks]]
    }
    close $report
}
