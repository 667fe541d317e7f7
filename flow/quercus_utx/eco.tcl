# ECO
# A register clock pin farther than this from its leaf driver moves to a nearer leaf of its
# branch. In the routed design of commit ac0b9ab all but one register stood within 43 um of
# their leaf driver, and that one 96 um away.
# ECO_LEAF_REACH in the environment overrides the reach for a trial run; the committed flow
# never sets it.
set eco_leaf_reach 60                       ;# um, Manhattan, centre to centre
if {[info exists ::env(ECO_LEAF_REACH)]} {
    set eco_leaf_reach $::env(ECO_LEAF_REACH)
}
set eco_leaf_fanout 32                      ;# sinks on a leaf net that takes a moved register
set eco_hold_cell BUFx2_ASAP7_75t_R         ;# delay buffer at the end of a path from a moved register
set eco_hold_rounds 4
