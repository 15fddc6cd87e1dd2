# ==============================================================================
# setup.tcl : folders and spares of the derivative's metal-only ECO
# ==============================================================================

# The derivative's final database is read from START_DB and the ECO writes to
# ECO_DIR; the kit update's setup gives the Liberty, wire RC and extraction
source eco/setup.tcl
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/orc_cache_s6/6_final.odb"}]

# ------------------------------------------------------------------------------
# Change marks
# ------------------------------------------------------------------------------

proc mark_new {object} {
    if {[odb::dbBoolProperty_find $object s6_eco_changed] eq "NULL"} { odb::dbBoolProperty_create $object s6_eco_changed 1 }
}

proc is_new {object} { expr {[odb::dbBoolProperty_find $object s6_eco_changed] ne "NULL"} }

proc marked_nets {} {
    lmap net [[ord::get_db_block] getNets] { if {![is_new $net]} continue; set net }
}
