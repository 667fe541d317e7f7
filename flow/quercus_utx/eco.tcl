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

# A leaf that takes a moved register keeps its clock pins under this slew at SS on placement
# parasitics, so that no move leaves a leaf slower than the tree as built. In the release's routed
# tree the leaves read 18.5 ps median and 24.0 ps at the 99th percentile on this estimate. After
# extraction a leaf read 0.65 to 1.08 times the estimate at TT, so a receiving leaf stays within
# about 32 ps at TT, near the tree's worst of 30 ps and well under sign-off's 60 ps.
set eco_leaf_slew 30                        ;# ps
set eco_hold_cell BUFx2_ASAP7_75t_R         ;# delay buffer at the end of a path from a moved register
set eco_hold_rounds 4
set eco_route_attempts 4                    ;# detailed routes, each after freeing pins without access
