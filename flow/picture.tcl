# ==============================================================================
# picture.tcl : instance, blockage and pin boxes of a database
# ==============================================================================

source flow/setup.tcl
read_db $::env(PICTURE_DB)

proc kind {master} {
    if {[$master isBlock]} { return macro }
    switch -glob [$master getName] {
        TAPCELL* { return tap }
        SDFH*    { return flop }
        default  { return cell }
    }
}

proc box_line {kind box} {
    format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set top  [ord::get_db_block]
set file [open $::env(PICTURE_BOXES) w]
puts $file [box_line die [$top getDieArea]]
foreach inst [$top getInsts] { puts $file [box_line [kind [$inst getMaster]] [$inst getBBox]] }
foreach blockage [$top getBlockages] { puts $file [box_line blockage [$blockage getBBox]] }
foreach port [$top getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] { puts $file [box_line pin [$pin getBBox]] }
}
close $file
