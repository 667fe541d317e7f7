set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]

# A macro is found by its master and the wrapper instance that holds it, wherever the wrapper sits
# in the hierarchy (u_framer.u_pattern_x.u_macro).
proc find_macro {master_name wrapper} {
    set found {}
    foreach inst [find_macros] {
        if {[[$inst getMaster] getName] eq $master_name
            && $wrapper in [split [$inst getName] ./]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] $master_name instances under $wrapper, expected one"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# A macro's signal pins are M4 rectangles on its pin edge, 24 nm tall, 48 nm from its origin and
# on a pitch of whole M4 tracks. With the origin on an M4 track, a track ran along every pin's
# lower edge: the router found no planar access on M4 (none of 4,632 macro access points) and
# reached each pin by a via beside it, and one such via was left unconnected (DRT-0206 in the
# first iteration of the route of commit 5432316). The macro goes to the highest y at or below
# the given one that puts the centre of every pin on an M4 track.
proc pin_centre {mterm} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc pins_on_track_below {inst y} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count step
    set centres {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend centres [pin_centre $mterm]
        }
    }
    set first [lindex $centres 0]
    foreach centre $centres {
        if {($centre - $first) % $step} {
            error "[[$inst getMaster] getName] has pins off the M4 pitch of $step"
        }
    }
    set tracks [expr {([ord::microns_to_dbu $y] + $first - $origin) / $step}]
    return [ord::dbu_to_microns [expr {$origin + $tracks * $step - $first}]]
}

# MACRO CLUSTER
# Every macro has its pins on its west edge (x = 0), so MY turns them east. The pattern macros face
# the slices, the FIFO macros face the channel under the payload pins.
set pattern_x [find_macro fakeram7_256x32 u_pattern_x]
set fifo0 [find_macro fakeram_256x64 u_fifo0]
set fifo1 [find_macro fakeram_256x64 u_fifo1]
set pattern_y [find_macro fakeram7_256x32 u_pattern_y]
set ramp [find_macro fakeram7_64x28 u_ramp]

set cluster_width [expr {[width_of $pattern_x] + [width_of $fifo0] + $channel_width + [width_of $fifo1] + [width_of $pattern_y]}]
set cluster_left [expr {$middle - $cluster_width / 2.0}]

# A macro's pins are 24 nm (36 nm on the ramp macro) squares of M4 on its pin edge, and the M5
# tracks run every 48 nm. Where a track runs along a pin's edge, the router either finds no access
# (DRT-0255 with the track on the inner edge) or stacks every pin's via on that one track (about
# 700 shorts and end-of-line keep-outs on M5 with the track on the outer edge, run route-e62b14e).
# So each pin stands between two tracks and is reached on M4: the 24 nm pins 12 nm east of a track,
# the 36 nm pins 5 nm, which are the offsets of the trial placement that routed clean.
set pin_track_offset {fakeram7_64x28 0.005 fakeram_256x64 0.012 fakeram7_256x32 0.012}

proc track_at_or_below {x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count step
    set tracks [expr {int(floor(double([ord::microns_to_dbu $x] - $origin) / $step))}]
    return [ord::dbu_to_microns [expr {$origin + $tracks * $step}]]
}

# The pin's west edge goes to the given offset east of the first track at or below x + 0.048, so
# that the macro moves east by less than one track pitch.
proc pin_width {inst} {
    set widths {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend widths [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
            }
        }
    }
    return [tcl::mathfunc::max {*}$widths]
}

proc place_on_track {inst x y orientation} {
    global pin_track_offset
    set offset [dict get $pin_track_offset [[$inst getMaster] getName]]
    set pin [pin_width $inst]
    if {$orientation eq "MY"} {
        set pin_west [expr {$x + [width_of $inst] - $pin}]
        set pin_west [expr {[track_at_or_below [expr {$pin_west + 0.048}]] + $offset}]
        set x [expr {$pin_west + $pin - [width_of $inst]}]
    } else {
        set x [expr {[track_at_or_below [expr {$x + 0.048}]] + $offset}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set cluster_bottom [pins_on_track_below $fifo0 [expr {$core_top - [height_of $fifo0]}]]
set x $cluster_left
foreach {inst orientation gap} [list $pattern_x R0 0 $fifo0 MY $channel_width $fifo1 R0 0 $pattern_y MY 0] {
    place_on_track $inst $x $cluster_bottom $orientation
    set x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $gap}]
}
set cluster_right $x
set channel_left [ord::dbu_to_microns [[$fifo0 getBBox] xMax]]
set channel_right [ord::dbu_to_microns [[$fifo1 getBBox] xMin]]

# The ramp macro stands in the spine under the channel, halfway between the core edge and the
# cluster, with its pins on M4 tracks like the cluster's.
set ramp_bottom [pins_on_track_below $ramp [expr {$core_bottom + ($cluster_bottom - $core_bottom - [height_of $ramp]) / 2.0}]]
# The router's reports put 774 of 1,209 violations beside the ramp macro's pins where its pin
# edge stood 0.14 um east of a pair of M7 straps, whose via stacks to M6 lie on the pins' way
# out (run route-pin-offset). The pin edge keeps 1.5 um from every M7 pair, as in the trial
# placement that routed, where the nearest pair lay 1 um inside the macro. The pairs follow the
# core grid of pdn.tcl: M7 straps 0.544 um wide and apart, pitch 10.8 um, offset 2.0 um.
set ramp_x [expr {$middle - [width_of $ramp] / 2.0}]
for {set pair [expr {$core_left + 2.0 - 0.272}]} {$pair < $core_right} {set pair [expr {$pair + 10.8}]} {
    set pair_east [expr {$pair + 0.544 * 3}]
    if {$ramp_x > $pair - 1.5 && $ramp_x < $pair_east + 1.5} {
        set ramp_x [expr {$pair_east + 1.5}]
    }
}
place_on_track $ramp $ramp_x $ramp_bottom R0

# CHANNEL
# Halos leave the channel less than a tap row, so its rows go and a soft blockage keeps the
# placer from crowding its mouth.
create_blockage -soft -region [list $channel_left [expr {$cluster_bottom - $macro_halo}] $channel_right $core_top]

# PINS
source flow/lib/pins.tcl
source flow/$design/pin_order.tcl

proc track_coordinate {layer_name direction coordinate} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [ord::microns_to_dbu $coordinate]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [ord::dbu_to_microns $best]
}

# Spreads pins evenly over a span of an edge, in the given order.
proc place_span {pins edge layer from to} {
    global pin_depth
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($to - $from) / double([llength $pins])}]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $edge {
            north {
                set location [list [track_coordinate $layer x $position] [ord::dbu_to_microns [$die yMax]]]
                set size [list $width $pin_depth]
            }
            south {
                set location [list [track_coordinate $layer x $position] [ord::dbu_to_microns [$die yMin]]]
                set size [list $width $pin_depth]
            }
            west {
                set location [list [ord::dbu_to_microns [$die xMin]] [track_coordinate $layer y $position]]
                set size [list $pin_depth $width]
            }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Grants enter over the west half of the cluster, payload and clock over the channel.
set north [expand_pins $pin_order(north)]
place_span [lsearch -all -inline -glob $north grant_*] north $pin_layer_north $cluster_left $channel_left
place_span [lsearch -all -inline -regexp $north {^(fec_|clk_core)}] north $pin_layer_north $channel_left $channel_right

# The slices split the core on either side of the cluster evenly, with the samples of every rail
# of slice k directly south of it.
set south [expand_pins $pin_order(south)]
set west_lanes [expr {$lanes / 2}]
set east_lanes [expr {$lanes - $west_lanes}]
set west_slices [expr {($cluster_left - $macro_halo - $core_left) / double($west_lanes)}]
set east_slices [expr {($core_right - $cluster_right - $macro_halo) / double($east_lanes)}]
for {set slice 0} {$slice < $lanes} {incr slice} {
    if {$slice < $west_lanes} {
        set from [expr {$core_left + $slice * $west_slices}]
    } else {
        set from [expr {$cluster_right + $macro_halo + ($slice - $west_lanes) * $east_slices}]
    }
    set to [expr {$from + ($slice < $west_lanes ? $west_slices : $east_slices)}]
    set pins {}
    foreach pin $south {
        if {[regexp {^dac_\w+\[(\d+)\]$} $pin -> bit] && $bit / 8 == $slice} {
            lappend pins $pin
        }
    }
    place_span $pins south $pin_layer_south $from $to
}
place_span [lsearch -all -inline -regexp $south {^dac_\w+$}] south $pin_layer_south $channel_left $channel_right

set west [expand_pins $pin_order(west)]
place_span [lreverse $west] west $pin_layer_west $core_bottom $core_top

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the pin order"
    }
}
