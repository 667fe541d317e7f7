set block [ord::get_db_block]

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none NULL}
}

# The port that clocks a register, traced back through buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "none"} {
            break
        }
        if {$kind eq "port"} {
            return [$driver getName]
        }
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
            BUF* { set net [[[$driver getInst] findITerm A] getNet] }
            default { break }
        }
    }
    error "no clock port reaches [$inst getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc in_scopes {inst names} {
    foreach scope $names {
        if {[string first "$scope." [$inst getName]] == 0} {
            return 1
        }
    }
    return 0
}

# A band of flops runs east along its upper half and back west along its lower half, so that the
# chain starts and ends near the scan ports on the west edge.
proc band_order {flops} {
    set ranked {}
    foreach flop $flops {
        lappend ranked [list {*}[center $flop] $flop]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set half [expr {[llength $ranked] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $ranked 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $ranked $half end]]
    set order {}
    foreach entry [concat $upper $lower] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, so the last flop outside the
# synchronizers moves to the end.
proc end_outside_synchronizers {order} {
    global scopes
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![in_scopes [lindex $order $index] $scopes(utx_sync)]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    error "a chain holds only synchronizer flops"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[set net [$bterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {chain order} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        if {[set net [$output getNet]] eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName].QN"]
            $output connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
}

# DOMAINS
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port $inst] {
        clk_core { lappend core_flops $inst }
        clk_cfg { lappend cfg_flops $inst }
        default { error "[$inst getName] is clocked by neither clk_core nor clk_cfg" }
    }
}

# Flops in strips of rows from north to south, each strip walked the other way from the one
# before it.
proc strip_order {flops} {
    global scan_strip
    set strip [ord::microns_to_dbu $scan_strip]
    set ranked {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend ranked [list [expr {$y / $strip}] $x $flop]
    }
    set order {}
    set east 1
    set strips [lsort -integer -decreasing -index 0 $ranked]
    while {[llength $strips]} {
        set row [lindex $strips 0 0]
        set last [lsearch -integer -not -index 0 $strips $row]
        if {$last < 0} {
            set last [llength $strips]
        }
        foreach entry [lsort -integer -index 1 {*}[expr {$east ? {} : {-decreasing}}] [lrange $strips 0 $last-1]] {
            lappend order [lindex $entry 2]
        }
        set strips [lrange $strips $last end]
        set east [expr {!$east}]
    }
    return $order
}

# Flops in upright strips from west to east, each strip walked the other way from the one before
# it, for a stretch of core wider than it is tall.
proc upright_order {flops} {
    global scan_strip
    set strip [ord::microns_to_dbu $scan_strip]
    set ranked {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend ranked [list [expr {$x / $strip}] $y $flop]
    }
    set order {}
    set south 1
    set strips [lsort -integer -index 0 $ranked]
    while {[llength $strips]} {
        set column [lindex $strips 0 0]
        set last [lsearch -integer -not -index 0 $strips $column]
        if {$last < 0} {
            set last [llength $strips]
        }
        foreach entry [lsort -integer -index 1 {*}[expr {$south ? {-decreasing} : {}}] [lrange $strips 0 $last-1]] {
            lappend order [lindex $entry 2]
        }
        set strips [lrange $strips $last end]
        set south [expr {!$south}]
    }
    return $order
}

# CHAINS
# The core chains take bands of equal flop count from north to south, the configuration domain
# has the last chain to itself. Where the floorplan has slice columns, the core flops are walked
# from west to east instead: each column in strips of rows, and the flops between two columns
# (the west end, the channels and the spine) in upright strips, so that the walk crosses the
# spine once. The walk is cut into chains of equal flop count, so that a chain keeps to one or two
# slices. Walked in strips of rows, the spine's flops had taken about 170 chain nets across the
# middle of the cluster (run place-l8-flanks).
set columns [odb::dbStringProperty_find $block slice_columns]
set walk {}
if {$columns ne "NULL"} {
    set bands {}
    set gaps {}
    foreach flop $core_flops {
        lassign [center $flop] x y
        set band ""
        set gap 0
        foreach {slice x_min y_min x_max y_max} [$columns getValue] {
            if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
                set band $slice
            }
            if {$x >= $x_max} {
                incr gap
            }
        }
        if {$band eq ""} {
            dict lappend gaps $gap $flop
        } else {
            dict lappend bands $band $flop
        }
    }
    set lanes [expr {[llength [$columns getValue]] / 5}]
    for {set slice 0} {$slice <= $lanes} {incr slice} {
        if {[dict exists $gaps $slice]} {
            lappend walk {*}[upright_order [dict get $gaps $slice]]
        }
        if {[dict exists $bands $slice]} {
            lappend walk {*}[strip_order [dict get $bands $slice]]
        }
    }
}
set ranked {}
foreach flop $core_flops {
    lappend ranked [list [lindex [center $flop] 1] $flop]
}
set ranked [lsort -integer -decreasing -index 0 $ranked]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $ranked] / $core_chains}]
    set last [expr {($chain + 1) * [llength $ranked] / $core_chains - 1}]
    if {[llength $walk]} {
        lappend chains [end_outside_synchronizers [lrange $walk $first $last]]
        continue
    }
    set band {}
    foreach entry [lrange $ranked $first $last] {
        lappend band [lindex $entry 1]
    }
    lappend chains [end_outside_synchronizers [band_order $band]]
}
lappend chains [end_outside_synchronizers [band_order $cfg_flops]]

set listing [open $out/reports/3_place.chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    stitch $chain $order
    set position 0
    foreach flop $order {
        puts $listing "$chain [incr position] [$flop getName]"
    }
}
close $listing

# The scan outputs left their tie cells, which go now.
eliminate_dead_logic
