source flow/lib/open.tcl
source $out/1_synth.scopes.tcl

# TARGETS
set target_utilization 0.54
set utilization_tolerance 0.005                ;# 53.5% to 54.5% at the floorplan
set target_aspect 4.0
set target_orientations {
    u_pattern_x R0
    u_fifo0 MY
    u_fifo1 R0
    u_pattern_y MY
    u_ramp R0
}
set cluster_order {u_pattern_x u_fifo0 u_fifo1 u_pattern_y}
set pin_sides {
    {^(fec_|grant_|clk_core$)} north
    {^dac_} south
    {^(freq_|cfg_|clk_cfg$|rst_|scan_|test_mode$)} west
}
set target_core_chains 15
set target_column_share 0.95                   ;# of a slice's registers inside its column
set top_signal_layer M7

# Another database and settings can be given for the self-test.
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$out/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$out/2_floorplan.odb"}]
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

source flow/lib/expect.tcl

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc box_width {box} {
    expr {[$box xMax] - [$box xMin]}
}

proc box_height {box} {
    expr {[$box yMax] - [$box yMin]}
}

proc box_area {box} {
    expr {[microns [box_width $box]] * [microns [box_height $box]]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Boxes are lists of xmin, ymin, xmax, ymax.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# SETTINGS
expect {$core_utilization == $target_utilization} "core_utilization setting $core_utilization, target $target_utilization"
expect {$die_aspect == $target_aspect} "die_aspect setting $die_aspect, target $target_aspect"
expect {$core_chains == $target_core_chains} "core_chains setting $core_chains, target $target_core_chains"
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
foreach {kind layer} [list signal $signal_top clock $clock_top] {
    expect {[string range $layer 1 end] <= [string range $top_signal_layer 1 end]} \
        "$kind routing layers $layer, top allowed $top_signal_layer"
}

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AT THE FLOORPLAN
# Every cell of the synthesized netlist and the macros, over the core; taps and endcaps are not counted.
set floorplan [[[odb::read_db [odb::dbDatabase_create] $floorplan_db] getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        set area [expr {$area + [box_area [$inst getBBox]]}]
    }
}
set utilization [expr {$area / [box_area [$floorplan getCoreArea]]}]
expect {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "floorplan utilization %.4f, target %.3f within %.3f" $utilization $target_utilization $utilization_tolerance]
set floorplan_die [$floorplan getDieArea]
set aspect [expr {double([box_width $floorplan_die]) / [box_height $floorplan_die]}]
expect {abs($aspect - $target_aspect) <= 0.01 * $target_aspect} [format "die aspect %.3f, target %.1f" $aspect $target_aspect]

# PLACED DESIGN
expect {[box_width $die] == [box_width $floorplan_die] && [box_height $die] == [box_height $floorplan_die]} \
    "placed die [microns [box_width $die]] x [microns [box_height $die]] um as at the floorplan"

# MACROS
foreach {wrapper orientation} $target_orientations {
    set found {}
    foreach inst [find_macros] {
        if {$wrapper in [split [$inst getName] ./]} {
            lappend found $inst
        }
    }
    expect {[llength $found] == 1} "one macro under $wrapper"
    if {[llength $found] != 1} {
        continue
    }
    set macro($wrapper) [lindex $found 0]
    expect {[$macro($wrapper) getOrient] eq $orientation} "$wrapper orientation [$macro($wrapper) getOrient], plan $orientation"
}
set previous {}
foreach wrapper $cluster_order {
    if {![info exists macro($wrapper)]} {
        continue
    }
    set box [$macro($wrapper) getBBox]
    expect {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.5]} \
        "$wrapper flush with the north core edge ([microns [expr {[$core yMax] - [$box yMax]}]] um below)"
    if {$previous ne ""} {
        expect {[[$macro($previous) getBBox] xMax] <= [$box xMin]} "$previous west of $wrapper"
    }
    set previous $wrapper
}
if {[info exists macro(u_ramp)] && [info exists macro(u_fifo0)] && [info exists macro(u_fifo1)]} {
    set ramp [$macro(u_ramp) getBBox]
    expect {[$ramp xMin] >= [[$macro(u_fifo0) getBBox] xMin] && [$ramp xMax] <= [[$macro(u_fifo1) getBBox] xMax]
        && [$ramp yMax] < [[$macro(u_fifo0) getBBox] yMin]} "u_ramp in the spine below the FIFO pair"
}

# KEEP-OUTS
# No row, and so no cell, may enter a macro's halo.
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [find_macros] {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders 0
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $keepout]} {
            incr intruders
        }
    }
    expect {$intruders == 0} "[$inst getName]: $intruders rows inside its $macro_halo um halo"
}
if {[info exists macro(u_fifo0)] && [info exists macro(u_fifo1)]} {
    set channel [list [[$macro(u_fifo0) getBBox] xMax] [expr {[[$macro(u_fifo0) getBBox] yMin] - $halo}] \
        [[$macro(u_fifo1) getBBox] xMin] [$core yMax]]
    lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $channel_x0 && [$box xMax] >= $channel_x1
            && [$box yMin] <= $channel_y0 && [$box yMax] >= $channel_y1} {
            set covered 1
        }
    }
    expect {$covered} "soft blockage over the macro channel"
    set inside 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [corners [$inst getBBox]] $channel]} {
            incr inside
        }
    }
    expect {$inside == 0} "$inside cells in the macro channel"
}

# PINS
set wrong {}
set unmatched {}
set high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side {}
    foreach {pattern edge} $pin_sides {
        if {[regexp $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    set box [$bterm getBBox]
    switch $side {
        north { set on [expr {[$box yMax] == [$die yMax]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}] }
        west { set on [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$on} {
        lappend wrong "$name ($side)"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[string range [[$shape getTechLayer] getName] 1 end] > [string range $top_signal_layer 1 end]} {
                lappend high $name
            }
        }
    }
}
expect {[llength $unmatched] == 0} "every signal port has a planned side [lrange $unmatched 0 9]"
expect {[llength $wrong] == 0} "[llength $wrong] ports off their planned side [lrange $wrong 0 9]"
expect {[llength $high] == 0} "[llength $high] ports above $top_signal_layer [lrange $high 0 9]"

# SLICE COLUMNS
# A level with slice columns keeps them on the block. Every DAC pin of a slice stands under its
# column, and the column holds the given share of the slice's registers.
if {[info exists column_channel]} {
    set columns [odb::dbStringProperty_find $block slice_columns]
    expect {$columns ne "NULL"} "slice columns kept on the block"
    set column_boxes {}
    if {$columns ne "NULL"} {
        foreach {slice x_min y_min x_max y_max} [$columns getValue] {
            dict set column_boxes $slice [list $x_min $y_min $x_max $y_max]
        }
    }
    set pins {}
    set pins_under {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^dac_\w+\[(\d+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        set slice [expr {$bit / 8}]
        dict incr pins $slice
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $column_boxes $slice]} {
            lassign [dict get $column_boxes $slice] x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max} {
                dict incr pins_under $slice
            }
        }
    }
    set registers {}
    set registers_inside {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
            || ![regexp {g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]} {
            continue
        }
        dict incr registers $slice
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[dict exists $column_boxes $slice]} {
            lassign [dict get $column_boxes $slice] x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                dict incr registers_inside $slice
            }
        }
    }
    expect {[dict size $registers] > 0 && [dict size $registers] == [dict size $pins]} \
        "[dict size $registers] slices with registers, [dict size $pins] with DAC pins"
    foreach slice [lsort -integer [dict keys $pins]] {
        set under [expr {[dict exists $pins_under $slice] ? [dict get $pins_under $slice] : 0}]
        expect {$under == [dict get $pins $slice]} \
            "slice $slice: $under of [dict get $pins $slice] DAC pins under its column"
    }
    foreach slice [lsort -integer [dict keys $registers]] {
        set inside [expr {[dict exists $registers_inside $slice] ? [dict get $registers_inside $slice] : 0}]
        set share [expr {double($inside) / [dict get $registers $slice]}]
        expect {$share >= $target_column_share} [format "slice %d: %d of %d registers (%.1f%%) inside its column, target %.0f%%" \
            $slice $inside [dict get $registers $slice] [expr {100.0 * $share}] [expr {100.0 * $target_column_share}]]
    }
}

# SCAN CHAINS
# A chain is traced from its scan input through buffers to each flop's SI, and from each QN on.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc next_stage {net} {
    set visited {}
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The port that clocks a register, back through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        switch -glob [[$driver getMaster] getName] {
            ICG* { set net [[$driver findITerm CLK] getNet] }
            BUF* - INV* - CKINV* { set net [[$driver findITerm A] getNet] }
            default { break }
        }
    }
    return none
}

# A synchronizer flop is a first stage when no flop of its own synchronizer lies in the fan-in of its D.
proc first_stage {inst} {
    global scopes
    set scope {}
    foreach candidate $scopes(utx_sync) {
        if {[string first "$candidate." [$inst getName]] == 0} {
            set scope $candidate
        }
    }
    if {$scope eq ""} {
        return 0
    }
    set pending [list [[$inst findITerm D] getNet]]
    set visited {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[regexp {^(DFF|SDF|DHL|DLL)} [[$driver getMaster] getName]]} {
                if {[string first "$scope." [$driver getName]] == 0} {
                    return 0
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return 1
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains
    set domain [expr {$chain < $target_core_chains ? "clk_core" : "clk_cfg"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set last NULL
    set ending {}
    while 1 {
        set found [next_stage $net]
        if {[llength $found] != 1} {
            set ending "[llength $found] branches after [expr {$last eq "NULL" ? "scan_in\[$chain\]" : [$last getName]}]"
            break
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            set ending $object
            break
        }
        incr length
        if {[clock_port $object] ne $domain} {
            incr foreign
        }
        set last $object
        set net [[$object findITerm QN] getNet]
    }
    incr chained $length
    expect {$ending eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to $ending through $length flops"
    expect {$length > 0 && $foreign == 0} "chain $chain: $foreign of $length flops outside $domain"
    if {$last ne "NULL"} {
        expect {![first_stage $last]} "chain $chain ends on [$last getName], not a synchronizer's first stage"
    }
}
expect {$chains == $target_core_chains + 1} "$chains chains, target [expr {$target_core_chains + 1}]"
expect {$chained == $scan_flops} "$chained of $scan_flops scan flops on a chain"

end_checks
