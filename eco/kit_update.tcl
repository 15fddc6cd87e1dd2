# ==============================================================================
# kit_update.tcl : updated kit views in place of the installed ones
# ==============================================================================

# Source after flow/setup.tcl and the block's route settings, because it
# replaces their Liberty list, wire RC and extraction rules.
set kit_update_dir build/kit_update

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

proc kit_update_libs {corner vts kinds} {
    set tag [dict get $::corner_tag $corner]
    set channel [open $::kit_update_dir/libs.txt]
    set rows [split [read $channel] \n]
    close $channel
    set files {}
    foreach vt $vts {
        foreach row $rows {
            lassign $row row_corner row_vt group kind path
            if {$row_corner eq $tag && $row_vt eq $vt && $kind in $kinds} { lappend files $path }
        }
    }
    if {![llength $files]} { error "$::kit_update_dir/libs.txt lists no $kinds Liberty for $corner $vts" }
    return $files
}

proc cell_libs {corner vts} { kit_update_libs $corner $vts {installed updated} }

# The banned cells alone, for timing the frozen database before they are replaced
proc removed_libs {corner vts} { kit_update_libs $corner $vts removed }

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the grid analysis
proc set_wire_rc_kit {} {
    source $::kit_update_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

set extraction_rules $kit_update_dir/rcx_patterns.rules
