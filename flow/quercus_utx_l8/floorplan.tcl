source flow/quercus_utx/floorplan.tcl

# RAMP MACRO SUPPLY
# The ramp macro's grid reaches the supply only through the M9 straps that cross it (pdn.tcl). On
# this outline no VSS strap crossed it where the release's rule puts it, and its VSS pins were left
# unconnected (PSM-0069 in check-place). The macro then moves west by 10.8 um. That is one pitch of
# the core's M7 pairs, so its pin edge keeps its distance from them, and half a pitch of the M9
# straps, which puts a strap of each net over it. The M9 straps follow the core grid: 1.6 um wide,
# VSS centred 4.0 um from the core edge, VDD 3.2 um east of it, pitch 21.6 um.
proc strap_over {left right offset} {
    global core_left
    set strap [expr {ceil(($left + 0.8 - $core_left - $offset) / 21.6)}]
    expr {$core_left + $offset + $strap * 21.6 + 0.8 <= $right}
}

proc supplied {inst} {
    set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    expr {[strap_over $left $right 4.0] && [strap_over $left $right 7.2]}
}

if {![supplied $ramp]} {
    $ramp setPlacementStatus UNPLACED
    place_on_track $ramp [expr {$ramp_x - 10.8}] $ramp_bottom R0
    if {![supplied $ramp]} {
        error "no M9 strap of each supply net crosses [$ramp getName]"
    }
}
