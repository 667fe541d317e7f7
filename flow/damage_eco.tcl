source flow/lib/open.tcl
source flow/$::env(DESIGN)/eco.tcl

# Damage for the ECO check's self-test: the moves that the stage made when it compared the fanout
# with each leaf as it stood before any move and never estimated the slew. At a reach of 17 um on
# the release's routed database this moves twelve registers onto one leaf, which grows from 6 to
# 18 registers. The leaf that took the most is then filled up to twenty moved registers from its
# own branch, nearest first, so that every level gets a crowded leaf: with twelve, the release's
# layout of commit 988646b read 28.5 ps on the crowded leaf and passed. The pins are connected
# again without routing, which the check does not read.
set reach [expr {[info exists ::env(DAMAGE_REACH)] ? $::env(DAMAGE_REACH) : 17}]
set crowd 20
read_db [expr {[info exists ::env(DAMAGE_SOURCE_DB)] ? $::env(DAMAGE_SOURCE_DB) : "$out/5_route.odb"}]
set block [ord::get_db_block]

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

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

proc is_buffer {inst} {
    expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

proc branch_root {net} {
    while {[is_buffer [set driver [net_driver $net]]]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} {
                set sinks 1
            } elseif {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# STAGE WITHOUT LIMITS AFTER EACH MOVE
set moves {}
set changes {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![is_register_clock $pin] || [set net [$pin getNet]] eq "NULL"
        || ![is_buffer [set driver [net_driver $net]]]} {
        continue
    }
    set here [centre $inst]
    set away [distance $here [centre $driver]]
    if {$away <= $reach} {
        continue
    }
    set best ""
    foreach leaf [leaf_nets [branch_root $net]] {
        if {$leaf eq $net || [llength [$leaf getITerms]] > $eco_leaf_fanout} {
            continue
        }
        set d [distance $here [centre [net_driver $leaf]]]
        if {$best eq "" || $d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    if {$best ne "" && $best_distance < $away} {
        lappend moves [format "%s %.1f um from %s, moved to %s at %.1f um" \
            [$inst getName] $away [$net getName] [$best getName] $best_distance]
        lappend changes $pin $net $best
    }
}
if {![llength $changes]} {
    error "no register stands farther than $reach um from its leaf driver"
}
set taken {}
set moved {}
foreach {pin old new} $changes {
    $pin disconnect
    $pin connect $new
    dict incr taken [$new getName]
    dict set moved $pin 1
}

# CROWDED LEAF
set target [lindex [lsort -stride 2 -index 1 -integer -decreasing $taken] 0]
set leaf [$block findNet $target]
set target_driver [centre [net_driver $leaf]]
set nearest {}
foreach sibling [leaf_nets [branch_root $leaf]] {
    if {$sibling eq $leaf} {
        continue
    }
    foreach iterm [$sibling getITerms] {
        if {[is_register_clock $iterm] && ![dict exists $moved $iterm]} {
            lappend nearest [list [distance [centre [$iterm getInst]] $target_driver] $iterm $sibling]
        }
    }
}
foreach entry [lsort -real -index 0 $nearest] {
    if {[dict get $taken $target] >= $crowd} {
        break
    }
    lassign $entry d pin old
    set inst [$pin getInst]
    lappend moves [format "%s %.1f um from %s, moved to %s at %.1f um" [$inst getName] \
        [distance [centre $inst] [centre [net_driver $old]]] [$old getName] $target $d]
    $pin disconnect
    $pin connect $leaf
    dict incr taken $target
}
if {[dict get $taken $target] < $crowd} {
    error "the branch of $target has too few registers to crowd it"
}

puts "damage: [llength $moves] registers moved at a reach of $reach um, [dict get $taken $target] of them onto $target"
set report [open $::env(DAMAGED_MOVES) w]
puts $report [join $moves \n]
close $report
write_db $::env(DAMAGED_DB)
