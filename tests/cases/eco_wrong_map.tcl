# ==============================================================================
# eco_wrong_map.tcl : replacement table with known faults
# ==============================================================================

# Each fault must fail the replacement check: XOR2 ends in an OAI21, so its
# output is inverted, and HA leaves out its CON output
source eco/cell_map.tcl

dict set cell_map XOR2 {{NOR2x1  {A A B B Y n1}}
                        {OAI21x1 {A1 A A2 B B n1 Y Y}}}
dict set cell_map HA   {{NAND2x1 {A A B B Y n1}}
                        {OAI21x1 {A1 A A2 B B n1 Y SN}}}
