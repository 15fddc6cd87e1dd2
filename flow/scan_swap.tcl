# ==============================================================================
# scan_swap.tcl : swap every DFFHQN flop for its SDFH scan twin
# ==============================================================================

# The twin keeps D, CLK and QN, and SE goes to scan_en. Until the chains are
# stitched, SI loops back from the flop's own QN, so that no input floats and
# every SI pin is a timed endpoint.
set db          [ord::get_db]
set top         [ord::get_db_block]
set scan_enable [$top findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in the netlist" }

set swapped 0
foreach flop [$top getInsts] {
    set twin_name ""
    if {![regsub {^DFFHQN(x[0-9])_} [[$flop getMaster] getName] {SDFH\1_} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin $twin_name" }

    set nets {}
    foreach pin [$flop getITerms] {
        if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
    }
    set name [$flop getName]
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $top $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops"
