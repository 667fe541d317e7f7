source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$design/route.tcl
source flow/$design/cts.tcl
source flow/$design/eco.tcl
read_corner_libraries
read_db $out/5_route.odb
set block [ord::get_db_block]
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# ECO ON THE ROUTED DATABASE
# Clock sinks far from their leaf driver. The tree builder clusters sinks by its own placement
# estimate, and one cluster of the routed design of commit ac0b9ab held a register 96 um from
# the rest, whose clock pin then read 68.8 ps of slew at TT against sign-off's 60. Each register
# clock pin farther than the reach from its leaf driver moves to the nearest leaf net of its own
# branch (behind the same clock gate, or behind none), and both nets are routed again.
#
# A moved register launches earlier than before: in the first ECO run the register above then
# missed hold by 12.3 ps at FF on its scan path. Paths from the moved registers get delay buffers
# at their ends until they keep the hold margin at SS and FF on placement parasitics; only the
# new buffers are legalized, and the fill is placed again around them.

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# The net above a leaf through tree buffers alone: a clock gate's output or the clock port's net.
proc branch_root {net} {
    while {[is_buffer [set driver [net_driver $net]]]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Nets below a branch root through tree buffers alone that reach register clock pins.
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

proc distance {a b} {
    lassign $a xa ya
    lassign $b xb yb
    ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set reach [ord::microns_to_dbu $eco_leaf_reach]
set moves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![is_register_clock $pin] || [set net [$pin getNet]] eq "NULL"} {
        continue
    }
    set driver [net_driver $net]
    if {![is_buffer $driver]} {
        continue
    }
    set here [centre $inst]
    set away [distance $here [centre $driver]]
    if {$away <= $eco_leaf_reach} {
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
    if {$best eq "" || $best_distance >= $away} {
        lappend moves [format "%s %.1f um from %s, left: no nearer leaf" [$inst getName] $away [$net getName]]
        continue
    }
    lappend moves [format "%s %.1f um from %s, moved to %s at %.1f um" \
        [$inst getName] $away [$net getName] [$best getName] $best_distance]
    lappend changes $pin $net $best
}

set report [open $out/reports/5_eco.moves.txt w]
puts $report [join $moves \n]
close $report

set touched {}
set hold_buffers {}
if {[info exists changes]} {
    remove_fillers
    global_route -start_incremental
    set moved {}
    foreach {pin old new} $changes {
        $pin disconnect
        $pin connect $new
        dict set touched $old 1
        dict set touched $new 1
        lappend moved [get_cells [[$pin getInst] getName]]
    }
    estimate_parasitics -placement

    # HOLD FROM THE MOVED REGISTERS
    free_test_controls
    set serial 0
    set added_cells {}
    for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
        set ends {}
        foreach path_end [find_timing_paths -from $moved -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            set pin [get_property $path_end endpoint]
            dict set ends [get_full_name $pin] [list $pin [get_property $path_end slack]]
        }
        if {![dict size $ends]} {
            break
        }
        dict for {name entry} $ends {
            lassign $entry pin slack
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set net [$iterm getNet]
            set buffer "eco_hold_[incr serial]"
            insert_buffer -buffer_cell $eco_hold_cell -net [$net getName] -load_pins [list $pin] \
                -location [lmap v [centre $inst] {ord::dbu_to_microns $v}] \
                -buffer_name $buffer -net_name "$buffer.net"
            set added [net_driver [$iterm getNet]]
            if {$added eq "" || [[$added getMaster] getName] ne $eco_hold_cell} {
                error "insert_buffer put no $eco_hold_cell ahead of $name"
            }
            lappend added_cells $added
            foreach term {A Y} {
                dict set touched [[$added findITerm $term] getNet] 1
            }
            set buffer [$added getName]
            lappend hold_buffers [format "%s round %d: %s at %s" $buffer $round $name $slack]
        }
        estimate_parasitics -placement
    }
    hold_test_controls

    # Only the new buffers move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set fillers {}
    foreach flavour $place_flavours {
        foreach cell $fill_cells {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect

    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $out/reports/5_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
}
set report [open $out/reports/5_eco.hold.txt w]
puts $report [join $hold_buffers \n]
close $report

# REPORTS
set violations 0
if {[file exists $out/reports/5_eco.drc.rpt] && [dict size $touched]} {
    set report [open $out/reports/5_eco.drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
} else {
    set report [open $out/reports/5_route.txt]
    while {[gets $report line] >= 0} {
        regexp {^router_violations (\d+)$} $line -> violations
    }
    close $report
}
write_figures 5_eco [list eco_moves [expr {[info exists changes] ? [llength $changes] / 3 : 0}] \
    eco_hold_buffers [llength $hold_buffers] router_violations $violations]

save_stage 5_eco
