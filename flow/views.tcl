# ==============================================================================
# views.tcl : hand-off views of a routed block
# ==============================================================================
#
# The Liberty models are written from these views by flow/timing_model.tcl.

source flow/setup.tcl
source flow/$block/route.tcl

set view_step $::env(VIEW_STEP)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir/logs

# Each view is written under a temporary name and renamed once it is complete,
# so that a failed session leaves no file for make to take as up to date
proc temporary {name} { return $::view_dir/$name.tmp }
proc publish {name} { file rename -force $::view_dir/$name.tmp $::view_dir/$name }

# Corner role of a file tag (ss, tt, ff)
proc corner_of {tag} {
    dict for {corner kit_tag} $::corner_tag {
        if {$kit_tag eq [string toupper $tag]} { return $corner }
    }
    error "no corner is tagged $tag"
}

if {$view_step ni {lef netlist spef sdc}} { error "unknown view step $view_step" }
read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

# Every layer that the block uses is obstructed whole, so the level above
# routes nothing across it below the Pad layer
if {$view_step eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [temporary $block.lef]
    publish $block.lef
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The physical netlist keeps taps, fill and decap with their supply pins, for
# LVS of the level above
if {$view_step eq "netlist"} {
    write_verilog -remove_cells $physical_cells [temporary $block.v]
    write_verilog -include_pwr_gnd [temporary ${block}_physical.v]
    publish $block.v
    publish ${block}_physical.v
}

# ------------------------------------------------------------------------------
# Parasitics, one corner
# ------------------------------------------------------------------------------

# The kit's rules hold a single model, which serves every corner
if {$view_step eq "spef"} {
    set tag $::env(VIEW_CORNER)
    define_process_corner -ext_model_index 0 [corner_of $tag]
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef [temporary ${block}_$tag.spef]
    publish ${block}_$tag.spef
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# All three corners are loaded, so that the register that each port budget
# refers to is the one nearest the mean clock arrival at every corner
if {$view_step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    set corners [dict keys $corner_tag]
    read_libs $corners $place_vts
    foreach corner $corners {
        read_spef -corner $corner $view_dir/${block}_[string tolower [dict get $corner_tag $corner]].spef
    }

    set ::clock_tree_built 1
    read_constraints [set ${mode}_sdc]
    write_sdc -no_timestamp [temporary ${block}_$mode.sdc]
    publish ${block}_$mode.sdc
}
