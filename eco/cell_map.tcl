# ==============================================================================
# cell_map.tcl : permitted replacements for the banned cells
# ==============================================================================

# Banned masters of every size and Vt flavor, the kit update's ban
set banned_pattern {^((XOR2|XNOR2|MAJI?|FA|HA)[a-z0-9]*|INVxp(33|67))_ASAP7_75t_(R|L|SL)$}

# Function of a banned master, the key of the map below
proc banned_function {master} {
    if {![regexp {^(XOR2|XNOR2|MAJI|MAJ|FA|HA|INV)} $master -> function]} {
        error "no replacement for $master"
    }
    return $function
}

# ------------------------------------------------------------------------------
# Replacements
# ------------------------------------------------------------------------------

# Each function maps to a list of cells, each a master and its pins' nets. An
# upper-case net is the net on that pin of the banned cell, a lower-case one
# is new and lies inside the replacement. The Vt flavor follows the banned
# cell.
#
#   XOR2   Y   = AOI21(A, B, NOR2(A, B))
#   XNOR2  Y   = OAI21(A, B, NAND2(A, B))
#   MAJ    Y   = NAND2(NAND2(A, B), OAI21(A, B, C))
#   MAJI   Y   = AOI21(A, B, INV(OAI21(A, B, C)))
#   HA     CON = NAND2(A, B), SN = OAI21(A, B, CON)
#   FA     CON = MAJI(A, B, CI), SN = XNOR2(XOR2(A, B), CI)
set cell_map {
    XOR2  {{NOR2x1  {A A B B Y n1}}
           {AOI21x1 {A1 A A2 B B n1 Y Y}}}
    XNOR2 {{NAND2x1 {A A B B Y n1}}
           {OAI21x1 {A1 A A2 B B n1 Y Y}}}
    MAJ   {{NAND2x1 {A A B B Y n1}}
           {OAI21x1 {A1 A A2 B B C Y n2}}
           {NAND2x2 {A n1 B n2 Y Y}}}
    MAJI  {{OAI21x1 {A1 A A2 B B C Y n1}}
           {INVx1   {A n1 Y n2}}
           {AOI21x1 {A1 A A2 B B n2 Y Y}}}
    HA    {{NAND2x1 {A A B B Y CON}}
           {OAI21x1 {A1 A A2 B B CON Y SN}}}
    FA    {{OAI21x1 {A1 A A2 B B CI Y n1}}
           {INVx1   {A n1 Y n2}}
           {AOI21x1 {A1 A A2 B B n2 Y CON}}
           {NOR2x1  {A A B B Y n3}}
           {AOI21x1 {A1 A A2 B B n3 Y n4}}
           {NAND2x1 {A n4 B CI Y n5}}
           {OAI21x1 {A1 n4 A2 CI B n5 Y SN}}}
    INV   {{INVx1   {A A Y Y}}}
}

# Replacement cells of a banned master, each {master {pin net ...}}
proc replacement_cells {master} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor
    lmap cell [dict get $::cell_map [banned_function $master]] {
        list [lindex $cell 0]_ASAP7_75t_$flavor [lindex $cell 1]
    }
}
