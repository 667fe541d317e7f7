# NAMES
# The database keeps the escaped names of the synthesized netlist (u_utx.acc_addr\[3\]$_DFFE_PP_).
proc plain_name {name} {
    string map {\\ ""} $name
}

proc escaped_name {name} {
    string map {[ \\[ ] \\]} $name
}

# New cells carry the prefix in their leaf names, except the new registers, which carry their
# reference names and are listed by the splice.
proc is_new {inst} {
    global eco_prefix new_registers out
    if {![info exists new_registers]} {
        set new_registers {}
        if {[file exists $out/reports/eco_1_splice.registers.txt]} {
            set file [open $out/reports/eco_1_splice.registers.txt]
            foreach name [split [string trim [read $file]] \n] {
                dict set new_registers $name 1
            }
            close $file
        }
    }
    expr {[string match "*$eco_prefix*" [$inst getName]] || [dict exists $new_registers [$inst getName]]}
}

# The register of a given RTL name, whatever suffix synthesis gave it.
proc find_register {base} {
    global register_index
    if {![info exists register_index]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] -> rtl_name]} {
                dict lappend register_index $rtl_name $inst
            }
        }
    }
    if {![dict exists $register_index $base] || [llength [dict get $register_index $base]] != 1} {
        error "no single register $base in the database"
    }
    dict get $register_index $base
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a xa ya
    lassign $b xb yb
    ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# FREE SITES
# Each row's sites held by cells other than fill, and its fill cells, as intervals in database
# units along the row.
proc is_fill {inst} {
    [$inst getMaster] isFiller
}

proc read_rows {} {
    global rows row_of blocked fills eco_prefix fill_serial
    set fill_serial 0
    set block [ord::get_db_block]
    # Rows cut by the macros share their height, and their pieces become segments of one row.
    set pieces [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend pieces [list [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]] \
            [list [$box xMin] [$box xMax]]
    }
    set rows {}
    set origin ""
    dict for {key segments} $pieces {
        set segments [lsort -integer -index 0 $segments]
        lassign $key low high orient site
        if {$origin eq ""} {
            set origin [lindex $segments 0 0]
        }
        foreach segment $segments {
            if {([lindex $segment 0] - $origin) % $site} {
                error "a row at $low starts off the site grid"
            }
        }
        lappend rows [list $low $high $origin $segments $orient $site]
    }
    set rows [lsort -integer -index 0 $rows]
    array unset row_of
    array unset blocked
    array unset fills
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row_of([lindex $rows $index 0]) $index
        set blocked($index) {}
        set fills($index) {}
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set interval [list [$box xMin] [$box xMax] $inst]
        if {[regexp "^${eco_prefix}fill_(\\d+)$" [$inst getName]  -> serial]} {
            set fill_serial [expr {max($fill_serial, $serial)}]
        }
        if {[info exists row_of([$box yMin])] && [$box yMax] == [lindex $rows $row_of([$box yMin]) 1]} {
            set under $row_of([$box yMin])
        } else {
            set under [rows_under [$box yMin] [$box yMax]]
        }
        foreach index $under {
            if {[is_fill $inst]} {
                lappend fills($index) $interval
            } else {
                lappend blocked($index) $interval
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach index [rows_under [$box yMin] [$box yMax]] {
            lappend blocked($index) [list [$box xMin] [$box xMax] NULL]
        }
    }
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set blocked($index) [lsort -integer -index 0 $blocked($index)]
        set fills($index) [lsort -integer -index 0 $fills($index)]
    }
}

proc rows_under {y_min y_max} {
    global rows
    set found {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] low high
        if {$low < $y_max && $high > $y_min} {
            lappend found $index
        }
    }
    return $found
}

# Stretches of a row between cells other than fill, wider than the given width.
proc free_stretches {index width} {
    global rows blocked
    lassign [lindex $rows $index] low high origin segments
    set stretches {}
    foreach segment $segments {
        lassign $segment left end
        foreach interval $blocked($index) {
            lassign $interval x0 x1
            if {$x1 <= $left || $x0 >= $end} {
                continue
            }
            if {$x0 - $left >= $width} {
                lappend stretches [list $left $x0]
            }
            set left [expr {max($left, $x1)}]
        }
        if {$end - $left >= $width} {
            lappend stretches [list $left $end]
        }
    }
    return $stretches
}

# Fill cells among the given ones that a cell at x0 to x1 would displace, and the slivers of
# them that it leaves.
proc displaced_fill {intervals x0 x1} {
    set displaced {}
    set slivers 0
    foreach interval $intervals {
        lassign $interval f0 f1
        if {$f0 < $x1 && $f1 > $x0} {
            lappend displaced $interval
            incr slivers [expr {($f0 < $x0) + ($f1 > $x1)}]
        }
    }
    list $displaced $slivers
}

# Candidate spots in each row near the target: the target itself and every edge of a fill cell
# within the window, each pulled into the nearest free stretch of the row.
proc best_spot {inst target} {
    global rows fills eco_search_rows eco_sliver_cost
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set window [ord::microns_to_dbu 10.0]
    set nearest 0
    set gap ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] low high
        set d [expr {abs(($low + $high) / 2 - $ty)}]
        if {$gap eq "" || $d < $gap} {
            set gap $d
            set nearest $index
        }
    }
    set best {}
    for {set index [expr {max(0, $nearest - $eco_search_rows)}]} \
            {$index <= min([llength $rows] - 1, $nearest + $eco_search_rows)} {incr index} {
        lassign [lindex $rows $index] low high origin segments orient site
        set stretches [free_stretches $index $width]
        set nearby {}
        set candidates [list [expr {$tx - $width / 2}]]
        foreach interval $fills($index) {
            lassign $interval f0 f1
            if {$f1 > $tx - $window && $f0 < $tx + $window} {
                lappend nearby $interval
                lappend candidates $f0 [expr {$f1 - $width}]
            }
        }
        foreach x $candidates {
            set x [expr {$origin + (($x - $origin) / $site) * $site}]
            set spot ""
            foreach stretch $stretches {
                lassign $stretch left right
                set clamped [expr {min(max($x, $left), $right - $width)}]
                if {$spot eq "" || abs($clamped - $x) < abs($spot - $x)} {
                    set spot $clamped
                }
            }
            if {$spot eq ""} {
                continue
            }
            set slivers [lindex [displaced_fill $nearby $spot [expr {$spot + $width}]] 1]
            set cost [expr {[ord::dbu_to_microns [expr {abs($spot + $width / 2 - $tx) + abs(($low + $high) / 2 - $ty)}]] \
                + $eco_sliver_cost * $slivers}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $index $spot]
            }
        }
    }
    if {![llength $best]} {
        error "no free site near [$inst getName]"
    }
    return $best
}

# Places a new cell on the free spot nearest the target, removes the fill cells under it and puts
# new fill cells of the same flavour in the slivers that they leave. Returns the names of the
# fill cells removed.
proc place_in_fill {inst target} {
    global rows blocked fills eco_fill_cells eco_prefix fill_serial
    lassign [best_spot $inst $target] cost index x
    lassign [lindex $rows $index] low high origin segments orient site
    set width [[$inst getMaster] getWidth]
    set x1 [expr {$x + $width}]
    lassign [displaced_fill $fills($index) $x $x1] displaced

    set removed {}
    set slivers {}
    foreach interval $displaced {
        lassign $interval f0 f1 fill
        regexp {_ASAP7_75t_(\w+)$} [[$fill getMaster] getName] -> flavour
        if {$f0 < $x} {
            lappend slivers [list $f0 $x $flavour]
        }
        if {$f1 > $x1} {
            lappend slivers [list $x1 $f1 $flavour]
        }
        lappend removed [$fill getName]
        set fills($index) [lsearch -all -inline -not -exact $fills($index) $interval]
        odb::dbInst_destroy $fill
    }

    $inst setOrient $orient
    $inst setLocation $x $low
    $inst setPlacementStatus PLACED
    lappend blocked($index) [list $x $x1 $inst]
    set blocked($index) [lsort -integer -index 0 $blocked($index)]

    set block [ord::get_db_block]
    foreach sliver $slivers {
        lassign $sliver s0 s1 flavour
        while {$s0 < $s1} {
            foreach cell $eco_fill_cells {
                set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
                if {[$master getWidth] <= $s1 - $s0} {
                    break
                }
            }
            set fill [odb::dbInst_create $block $master "${eco_prefix}fill_[incr fill_serial]"]
            $fill setOrient $orient
            $fill setLocation $s0 $low
            $fill setPlacementStatus PLACED
            lappend fills($index) [list $s0 [expr {$s0 + [$master getWidth]}] $fill]
            incr s0 [$master getWidth]
        }
    }
    set fills($index) [lsort -integer -index 0 $fills($index)]
    return $removed
}

# Centre of the placed cells that share a net with the cell, less clock, supply and wide nets. A
# wide net, such as a rail's mask across the eight slices, would pull each of its loads towards
# the ones placed before it.
proc connection_centre {inst} {
    global eco_wide_net
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_wide_net} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [centre $neighbour] cx cy
                incr x $cx
                incr y $cy
                incr count
            }
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
