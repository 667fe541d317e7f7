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

# SLICE COLUMNS
# The slices west of the cluster share the core from the west end to the spine's west flank, and
# those east of it the core from the east flank on. Each column is its slice's share less half a
# channel on either side, over the full core height. The flanks, full-height strips beside the
# cluster's halo, belong to the spine, whose cells fill the core under the cluster and would
# otherwise spill into the channels all over the die (run place-l8-flanks). The channels are left
# to the clock and repair buffers, and the west end to the configuration domain and the frequency
# input flops, beside their pins. The columns are kept on the block, for the regions of global
# placement, the scan stitch and the floorplan check.
proc on_site {x} {
    global core_left site_width
    expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}

set columns {}
for {set slice 0} {$slice < $lanes} {incr slice} {
    if {$slice < $west_lanes} {
        set share [expr {($cluster_left - $macro_halo - $spine_flank - $core_left - $west_end) / double($west_lanes)}]
        set from [expr {$core_left + $west_end + $slice * $share}]
        set to [expr {$from + $share}]
    } else {
        set share [expr {($core_right - $cluster_right - $macro_halo - $spine_flank) / double($east_lanes)}]
        set from [expr {$cluster_right + $macro_halo + $spine_flank + ($slice - $west_lanes) * $share}]
        set to [expr {$from + $share}]
    }
    set left [on_site [expr {$from + $column_channel / 2.0}]]
    set right [on_site [expr {$to - $column_channel / 2.0}]]
    lappend columns $slice [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]

    # The slice's DAC pins stand under its column, not under the channels beside it.
    set pins {}
    foreach pin $south {
        if {[regexp {^dac_\w+\[(\d+)\]$} $pin -> bit] && $bit / 8 == $slice} {
            lappend pins $pin
        }
    }
    place_span $pins south $pin_layer_south $left $right
}
odb::dbStringProperty_create $block slice_columns $columns
