# ==============================================================================
# check_banned.tcl : no banned cell in a database
# ==============================================================================

# CHECK_DB names the database and BANNED the kit update's list of banned cells
foreach name {CHECK_DB BANNED} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "check_banned: $name is not set or missing" }
}
set channel [open $::env(BANNED)]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel
if {![llength $banned]} { error "check_banned: $::env(BANNED) lists no cell" }

read_db $::env(CHECK_DB)
set found {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    set master [[$inst getMaster] getName]
    if {$master in $banned} { dict incr found $master }
}
dict for {master count} $found { puts [format "FAIL  %6d %s" $count $master] }
set total [tcl::mathop::+ 0 {*}[dict values $found]]
puts [format "%s  %d banned instances among %d cells" [expr {$total ? "FAIL" : "pass"}] $total $cells]
if {$total} { exit 1 }
