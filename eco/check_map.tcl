# ==============================================================================
# check_map.tcl : equivalence of each banned cell and its replacement
# ==============================================================================

# Usage: yosys -c eco/check_map.tcl, with ECO_BANNED naming the banned list,
# and ECO_CELL_MAP a replacement table other than eco/cell_map.tcl
set map_file [expr {[info exists ::env(ECO_CELL_MAP)] ? $::env(ECO_CELL_MAP) : "eco/cell_map.tcl"}]
source $map_file

set banned_file $::env(ECO_BANNED)
set banned [lsort -unique [regexp -all -inline {\S+} [read [open $banned_file]]]]
if {![llength $banned]} { error "$banned_file lists no cell" }

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's own typical Liberty gives both the banned cells and their
# replacements, since the updated Liberty no longer holds the banned ones
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set pins {}
set pin  ""
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz} {
        set liberty $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
        yosys read_liberty -ignore_miss_func $liberty

        # Pin directions by cell, for the ports of each miter
        set channel [open $liberty rb]
        set text [zlib gunzip [read $channel]]
        close $channel
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} { set pin ""; continue }
            if {[regexp {^\s*pg_pin\s*\(} $line]} { set pin ""; continue }
            if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
            if {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} { dict set pins $cell $pin $direction }
        }
    }
}
yosys design -save cells

# ------------------------------------------------------------------------------
# One miter a banned master
# ------------------------------------------------------------------------------

# A failed proof ends Yosys unless it is read back from the command's log
set failed {}
set source_file [file tempfile source_path eco_map.v]
close $source_file
set log_file [file tempfile log_path eco_map.log]
close $log_file

foreach master $banned {
    if {[catch {replacement_cells $master} cells]} {
        lappend failed $master
        puts "eco map: FAIL $master has no replacement"
        continue
    }

    # Ports follow the banned cell's Liberty pins, and every upper-case net of
    # the replacement must be one of them
    if {![dict exists $pins $master]} { error "no Liberty pins for $master" }
    set inputs  [lsort [dict keys [dict filter [dict get $pins $master] value input]]]
    set outputs [lsort [dict keys [dict filter [dict get $pins $master] value output]]]
    set ports   [concat $inputs $outputs]
    set internal {}
    set unknown {}
    foreach cell $cells {
        foreach net [dict values [lindex $cell 1]] {
            if {![string is upper [string index $net 0]]} { lappend internal $net } elseif {$net ni $ports} { lappend unknown $net }
        }
    }
    set internal [lsort -unique $internal]
    if {[llength $unknown]} {
        lappend failed $master
        puts "eco map: FAIL $master has no pin [join $unknown {, }]"
        continue
    }

    set gold "module gold ([join $ports ,]);\n"
    append gold "  input [join $inputs ,];\n  output [join $outputs ,];\n"
    append gold "  $master banned ([join [lmap port $ports { format .%s(%s) $port $port }] ,]);\nendmodule\n"

    set gate "module gate ([join $ports ,]);\n"
    append gate "  input [join $inputs ,];\n  output [join $outputs ,];\n"
    if {[llength $internal]} { append gate "  wire [join $internal ,];\n" }
    set index 0
    foreach cell $cells {
        lassign $cell cell_master cell_pins
        set connections [lmap {pin net} $cell_pins { format .%s(%s) $pin $net }]
        append gate "  $cell_master cell[incr index] ([join $connections ,]);\n"
    }
    append gate "endmodule\n"

    set file [open $source_path w]
    puts $file $gold$gate
    close $file

    set result [catch {
        yosys design -load cells
        yosys read_verilog $source_path
        yosys hierarchy -check
        yosys miter -equiv -flatten -make_assert gold gate miter
        yosys tee -q -o $log_path sat -prove-asserts -show-inputs miter
    } message]
    set channel [open $log_path]
    set proof [read $channel]
    close $channel
    if {![regexp {SAT proof finished - no model found: SUCCESS!} $proof] || [regexp {FAIL} $proof]} { set result 1 }
    set summary "[llength $cells] cells: [join [lmap cell $cells { lindex $cell 0 }] {, }]"
    if {$result} {
        lappend failed $master
        puts "eco map: FAIL $master, $summary"
    } else {
        puts "eco map: pass $master, $summary"
    }
}
file delete $source_path $log_path

puts "eco map: [expr {[llength $banned] - [llength $failed]}] of [llength $banned] banned masters proven equal to their replacement"
if {[llength $failed]} { error "replacement not equivalent for [join $failed {, }]" }
