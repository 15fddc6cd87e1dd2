# ==============================================================================
# setup.tcl : folders and change marks of the release 1.1 ECO
# ==============================================================================

# The kit update's database is read from START_DB and the ECO writes to
# ECO_DIR; the kit update's own setup gives the Liberty, wire RC and extraction
source eco/setup.tcl
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/${block}_eco/6_final.odb"}]
set patch_file $eco_dir/patch.tcl

# ------------------------------------------------------------------------------
# Change marks
# ------------------------------------------------------------------------------

# The kit update marked its own changes with eco_changed, which the start
# database still carries, so this ECO keeps marks of its own
proc mark_new {object} {
    if {[odb::dbBoolProperty_find $object eco2_changed] eq "NULL"} { odb::dbBoolProperty_create $object eco2_changed 1 }
}

proc is_new {object} { expr {[odb::dbBoolProperty_find $object eco2_changed] ne "NULL"} }

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set net
    }
}

proc marked_nets {} { lmap net [signal_nets] { if {![is_new $net]} continue; set net } }
proc marked_cells {} { lmap inst [[ord::get_db_block] getInsts] { if {![is_new $inst]} continue; set inst } }
