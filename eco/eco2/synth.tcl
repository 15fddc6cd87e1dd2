# ==============================================================================
# synth.tcl : frozen synthesis of the patched RTL with the updated kit
# ==============================================================================

# The frozen script runs unchanged. Its two reads of the flow setup are followed
# by the kit update's Liberty list, which holds no banned cell, and its outputs
# go to the ECO's synthesis folder.
set eco_synth_dir $::env(ECO_SYNTH_DIR)

rename source frozen_source
proc source {file} {
    uplevel 1 [list frozen_source $file]
    if {$file eq "flow/setup.tcl"} {
        uplevel #0 {
            source eco/kit_update.tcl
            set kit_update_dir $::env(KIT_UPDATE_DIR)
            set build_dir $eco_synth_dir
            file mkdir $build_dir/reports
        }
    }
}

source flow/synth.tcl
