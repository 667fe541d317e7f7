source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/$::env(DESIGN)/eco.tcl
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
# branch (behind the same clock gate, or behind none) that stays within the fanout and slew
# limits with it, and both nets are routed again.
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

# Loads of a leaf net and the worst slew among them on the current parasitics, which is the SS
# slew with both corners read.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [leaf_sinks $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# MOVES
# Each move is made on the netlist at once and kept only if the receiving leaf, with every
# register moved onto it so far, stays within both limits. Otherwise the next nearer leaf is
# tried, because checking the leaves before the first move let twelve registers crowd one leaf.

set moves {}
set changes {}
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
    set nearer {}
    foreach leaf [leaf_nets [branch_root $net]] {
        set d [distance $here [centre [net_driver $leaf]]]
        if {$leaf ne $net && $d < $away} {
            lappend nearer [list $d $leaf]
        }
    }
    set line [format "%s %.1f um from %s" [$inst getName] $away [$net getName]]
    if {![llength $nearer]} {
        lappend moves "$line, left: no nearer leaf"
        continue
    }

    set refused {}
    foreach candidate [lsort -real -index 0 $nearer] {
        lassign $candidate d leaf
        $pin disconnect
        $pin connect $leaf
        set sinks [llength [leaf_sinks $leaf]]
        if {$sinks > $eco_leaf_fanout} {
            lappend refused [format "%s %d sinks" [$leaf getName] $sinks]
        } else {
            estimate_parasitics -placement
            set slew [leaf_slew $leaf]
            if {$slew <= $eco_leaf_slew} {
                break
            }
            lappend refused [format "%s %.1f ps" [$leaf getName] $slew]
        }
        $pin disconnect
        $pin connect $net
    }
    if {[$pin getNet] eq $net} {
        lappend moves "$line, left: every nearer leaf over the limits ([join $refused {, }])"
        continue
    }
    lappend moves [format "%s, moved to %s at %.1f um, %d sinks, %.1f ps" $line [$leaf getName] $d $sinks $slew]
    lappend changes $pin $net $leaf
}

set report [open $out/reports/5_eco.moves.txt w]
puts $report [join $moves \n]
close $report

# A trial can stop here. ECO_PLAN_ONLY writes the planned connections, unrouted, to
# 5_eco.plan.odb and ends the stage; the committed flow never sets it.
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
    write_db $out/5_eco.plan.odb
    exit
}

# The incremental router sees only the changes made after it starts, so the planned moves are
# taken back here and made again below.
foreach {pin old new} $changes {
    $pin disconnect
    $pin connect $old
}

set touched {}
set hold_buffers {}
if {[llength $changes]} {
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

    # DETAILED ROUTE
    # A pin without access point (DRT-1231) on an untouched net frees that net, and the route
    # starts again.
    set_thread_count $::env(ROUTE_THREADS)
    for {set attempt 1} {1} {incr attempt} {
        set transcript $out/reports/5_eco.route_$attempt.log
        set command [list detailed_route -output_drc $out/reports/5_eco.drc.rpt -droute_end_iter $route_iterations \
            -verbose 1]
        if {![catch {tee -file $transcript $command} message]} {
            break
        }
        set file [open $transcript]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins] || $attempt >= $eco_route_attempts} {
            error "detailed route failed: $message"
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            if {![regexp {^(.*)/([^/]+)$} $pin -> name terminal]
                    || [set owner [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]] eq "NULL"} {
                error "no pin $pin to free"
            }
            set net [[$owner findITerm $terminal] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set iterms [$net getITerms]
            foreach iterm $iterms {
                $iterm disconnect
            }
            foreach iterm $iterms {
                $iterm connect $net
            }
        }
        global_route -end_incremental
    }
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
write_figures 5_eco [list eco_moves [expr {[llength $changes] / 3}] \
    eco_hold_buffers [llength $hold_buffers] router_violations $violations]

save_stage 5_eco
