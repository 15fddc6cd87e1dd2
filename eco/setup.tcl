# ==============================================================================
# setup.tcl : folders, updated kit and change marks of the ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

# The frozen block is read from BUILD_DIR, the ECO writes to ECO_DIR and the
# kit update is read from KIT_UPDATE_DIR
set frozen_dir     [expr {[info exists ::env(BUILD_DIR)]      ? $::env(BUILD_DIR)      : "build/$block"}]
set eco_dir        [expr {[info exists ::env(ECO_DIR)]        ? $::env(ECO_DIR)        : "build/${block}_eco"}]
set kit_update_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]
set build_dir      $eco_dir
file mkdir $eco_dir/reports

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# The kit update's own procedures replace the frozen flow's Liberty list, wire
# RC and extraction rules
source eco/kit_update.tcl
if {[info exists ::env(KIT_UPDATE_DIR)]} { set kit_update_dir $::env(KIT_UPDATE_DIR) }
set banned_file $kit_update_dir/banned.txt

proc banned_masters {} {
    set channel [open $::banned_file]
    set names [regexp -all -inline {\S+} [read $channel]]
    close $channel
    if {![llength $names]} { error "$::banned_file lists no cell" }
    return $names
}

# Both corners with the updated cells, the frozen flow's don't-use list with
# the banned cells added, and the updated wire RC. The banned cells' own views
# are read as well where the database still holds them.
proc open_eco_stage {file {with_banned 0}} {
    read_db $file
    suppress_message STA 1212
    define_corners slow fast
    foreach corner {slow fast} {
        set libs [cell_libs $corner $::place_vts]
        if {$with_banned} { lappend libs {*}[removed_libs $corner $::place_vts] }
        foreach lib [concat $libs [macro_libs]] { read_liberty -corner $corner $lib }
    }
    set_dont_use [concat $::dont_use_place [get_lib_cells -quiet [banned_masters]]]
    read_constraints $::func_sdc
    set_wire_rc_kit
}

proc save_eco_stage {file} {
    file mkdir $::eco_dir
    write_db $::eco_dir/$file.tmp
    file rename -force $::eco_dir/$file.tmp $::eco_dir/$file
}

# ------------------------------------------------------------------------------
# Change marks
# ------------------------------------------------------------------------------

# Cells that are new, resized or moved, and nets whose pins changed, carry a
# property in the database, so that the routing stage finds them
proc mark_changed {object} {
    if {[odb::dbBoolProperty_find $object eco_changed] eq "NULL"} { odb::dbBoolProperty_create $object eco_changed 1 }
}

proc is_changed {object} { expr {[odb::dbBoolProperty_find $object eco_changed] ne "NULL"} }

proc is_physical {master} { regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] }

# Master and place of every cell, and the pins of every signal net
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_physical [$inst getMaster]]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [lmap pin [$net getITerms] { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]]
    }
    return [list $cells $nets]
}

# Marks what differs from a snapshot and counts it by kind
proc mark_differences {before} {
    lassign $before cells nets
    set counts {added 0 resized 0 moved 0 removed 0 nets 0}
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_physical [$inst getMaster]]} continue
        set name [$inst getName]
        dict set present $name 1
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
            dict incr counts resized
        } elseif {[dict get $cells $name] ne $now} {
            dict incr counts moved
        } else continue
        mark_changed $inst
    }
    dict for {name value} $cells {
        if {![dict exists $present $name]} { dict incr counts removed }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [lsort [lmap pin [$net getITerms] { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]]
        if {[dict exists $nets $name] && [dict get $nets $name] eq $pins} continue
        mark_changed $net
        dict incr counts nets
    }
    return $counts
}

# Lock every cell that neither an earlier stage nor this one added or resized,
# so that legalization moves only the changed ones
proc lock_unchanged {before} {
    set cells [lindex $before 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [is_changed $inst]} continue
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
