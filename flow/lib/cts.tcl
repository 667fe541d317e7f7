source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/cts.tcl
read_corner_libraries
read_db $out/3_place.odb
set block [ord::get_db_block]
read_sdc flow/constraints/quercus_utx_func.sdc
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set restricted [restricted_cells]
set_dont_use $dont_use
set_dont_use $restricted

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own that arrives well before the
# registers. Their clock pins leave the clock net now and get leaf buffers of the register tree
# once it stands.
set sram_clocks {}
foreach macro [find_macros] {
    foreach pin [$macro getITerms] {
        if {[[$pin getMTerm] getName] eq "clk"} {
            lappend sram_clocks $pin [$pin getNet]
            $pin disconnect
        }
    }
}
if {[llength $sram_clocks] != 2 * [llength [find_macros]]} {
    error "not every macro has a connected clock pin"
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
    {*}$clock_tree_options

# SRAM LEAF BUFFERS
proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

# Nets below a clock net through tree buffers alone, so never past a clock gate.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} {
                lappend leaves $net
                break
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [[set output [$inst findITerm Y]] getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [lsort -unique $leaves]
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "leaf net [$net getName] has no driver"
}

# Each macro gets a leaf buffer of its own, fed from the input net of the register leaf nearest
# its clock pin, so that it sits at the registers' level of the tree. The buffer stands beside
# that leaf and drives the long wire to the pin itself, because on the shared input net the wire
# would delay the neighbouring registers. It is a size larger than the tree's, since a macro
# clock pin is as heavy as some forty register clock pins.
set sram_buffers {}
foreach {pin root} $sram_clocks {
    lassign [center_of [$pin getBBox]] pin_x pin_y
    set best ""
    foreach leaf [leaf_nets $root] {
        lassign [center_of [[leaf_driver $leaf] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf below [$root getName] for [[$pin getInst] getName]"
    }
    set model [leaf_driver $best]
    set macro [$pin getInst]
    set name "[$macro getName].clock_leaf"
    set master [[ord::get_db] findMaster $clock_macro_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "$name.clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$model getLocation]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $name [$model getName] [ord::dbu_to_microns $best_distance]
}
global_connect

# LEGALIZATION
# The tree's cells are locked once legal, so that the legalization of delay buffers and of
# later repairs leaves the tree in place.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set pending {}
    foreach port {clk_core clk_cfg} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [dict exists $cells $inst]} {
                continue
            }
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            dict set cells $inst 1
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    dict keys $cells
}

proc lock_clock_tree {} {
    foreach inst [clock_tree_cells] {
        $inst setPlacementStatus LOCKED
    }
}

# The tree builder leaves its buffers where it computed them, on top of other cells; they are
# legalized before any arrival is measured.
detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
lock_clock_tree


# CONSTRAINTS ON THE BUILT TREE
# Sourced again so that the port budgets count from the registers' mean clock arrival.
read_constraints
estimate_parasitics -placement

# REGISTER TREE BALANCE
# The tree builder delays the ungated register tree to the latest of the gated branches, whose
# registers spread far over the outline, so the ungated registers arrive later than most gated
# ones and the port registers of the two kinds stand apart. Delay buffers at the head of the
# register tree are bypassed while that brings the two kinds' mean arrivals at SS nearer.
proc is_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [leaf_driver_or_port $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc leaf_driver_or_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc kind_means {clock} {
    set block [ord::get_db_block]
    set times [dict get [clock_arrivals] [list $clock ss]]
    set sums {0 0.0 0 0.0}
    dict for {cell time} $times {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
        if {$inst eq "NULL"} {
            error "no instance $cell in the database"
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set kind [is_gated $inst]
        lset sums [expr {2 * $kind}] [expr {[lindex $sums [expr {2 * $kind}]] + 1}]
        lset sums [expr {2 * $kind + 1}] [expr {[lindex $sums [expr {2 * $kind + 1}]] + $time}]
    }
    lassign $sums ungated ungated_sum gated gated_sum
    if {$ungated == 0 || $gated == 0} {
        return {}
    }
    list [expr {$ungated_sum / $ungated}] [expr {$gated_sum / $gated}]
}

# Delay buffers in series from the clock port, as the tree builder puts them ahead of the
# register tree.
proc head_delay_chain {port} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
        if {[llength [$net getITerms]] != 2} {
            return $chain
        }
    }
}

proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set bypassed {}
foreach clock {clk_core clk_cfg} {
    set chain [head_delay_chain $clock]
    while {[llength $chain]} {
        set means [kind_means $clock]
        if {![llength $means]} {
            break
        }
        lassign $means ungated gated
        set last [lindex $chain end]
        set delay [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise]
            - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
        if {$ungated - $gated < $delay / 2.0} {
            break
        }
        lappend bypassed [list $clock [$last getName] [format %.1f [expr {$ungated - $gated}]] [format %.1f $delay]]
        bypass $last
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
    }
}
set report [open $out/reports/4_cts.balance.txt w]
foreach entry $bypassed {
    puts $report [format "%s %s bypassed at a mean gap of %s ps for %s ps" {*}$entry]
}
close $report
# PORT REGISTER BALANCE
# Registers on port paths must stand near the mean clock arrival, since the port budgets count
# from it. The tree builder knows nothing of them, and over three placements its offsets at SS
# were 36, 56 and 84 ps. A port register that arrives early gets a delay buffer on its clock pin;
# one that arrives late moves to the nearest leaf net of its own branch (behind the same clock
# gate, or behind none) whose registers arrive near the mean. The tree's cells are locked first,
# so that the legalization of the delay buffers and of later repairs leaves the tree in place.
proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc branch_root {net} {
    while {1} {
        set driver [leaf_driver_or_port $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The delay buffer is made in the database, since insert_buffer stopped with EST-0104
# (inconsistent parasitics state) after the head delay buffer had been bypassed. The next
# legalization places it.
proc retard {pin cell serial} {
    set inst [$pin getInst]
    set name "[$inst getName].port_delay$serial"
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block "$name.clk"]
    $output setSigType CLOCK
    set input [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}

# The nearest leaf net of the register's branch whose registers arrive within half the window
# of the mean, with room for one more sink; "" if there is none.
proc earlier_leaf {inst times mean} {
    global port_window port_leaf_fanout
    set pin [$inst findITerm CLK]
    set own [$pin getNet]
    lassign [center_of [$inst getBBox]] x0 y0
    set best ""
    foreach leaf [leaf_nets [branch_root $own]] {
        if {$leaf eq $own} {
            continue
        }
        set sum 0.0
        set count 0
        foreach iterm [$leaf getITerms] {
            set name [sta_name [$iterm getInst]]
            if {[is_register_clock $iterm] && [dict exists $times $name]} {
                set sum [expr {$sum + [dict get $times $name]}]
                incr count
            }
        }
        if {!$count || [llength [$leaf getITerms]] > $port_leaf_fanout
            || abs($sum / $count - $mean) > $port_window / 2.0} {
            continue
        }
        lassign [center_of [[leaf_driver $leaf] getBBox]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

set port_changes {}
set port_cells {}
set port_exempted {}
foreach cell [port_registers] {
    set exempt 0
    foreach pattern $port_exempt {
        if {[string match $pattern $cell]} {
            set exempt 1
        }
    }
    if {$exempt} {
        lappend port_exempted $cell
    } else {
        lappend port_cells $cell
    }
}
foreach clock {clk_core clk_cfg} {
    for {set round 1} {$round <= $port_rounds} {incr round} {
        set times [dict get [clock_arrivals] [list $clock ss]]
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set changed 0
        foreach cell $port_cells {
            if {![dict exists $times $cell]} {
                continue
            }
            set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
            if {$inst eq "NULL"} {
                error "no instance $cell in the database"
            }
            set offset [expr {[dict get $times $cell] - $mean}]
            if {abs($offset) <= $port_window} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                lappend port_changes [list $clock $round $cell "left alone, a macro," [format %.1f $offset]]
                continue
            }
            set pin [$inst findITerm CLK]
            if {$offset < 0} {
                retard $pin $port_delay_cell $round
                lappend port_changes [list $clock $round $cell "delayed" [format %.1f $offset]]
                incr changed
            } elseif {[set leaf [earlier_leaf $inst $times $mean]] ne ""} {
                $pin disconnect
                $pin connect $leaf
                lappend port_changes [list $clock $round $cell "moved to [$leaf getName]" [format %.1f $offset]]
                incr changed
            } else {
                lappend port_changes [list $clock $round $cell "left alone, no earlier leaf," [format %.1f $offset]]
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
        lock_clock_tree
        estimate_parasitics -placement
    }
}
set report [open $out/reports/4_cts.port_registers.txt w]
foreach cell $port_exempted {
    puts $report "$cell exempt, left on its leaf"
}
foreach entry $port_changes {
    puts $report [format "%s round %s: %s %s at %s ps from the mean" {*}$entry]
}
close $report

report_clock_tree 4_cts.tree
write_figures 4_cts.tree [concat [clock_figures] [slack_figures]]

# REPAIR
# The test controls are free for electrical repair, since case analysis would hide their nets
# from it and leave them unbuffered.
free_test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_test_controls

# SLVT is freed for setup alone, because hold buffers want slow cells and the share of SLVT is
# capped. Legalization moves the new buffers by up to some tens of microns, so a second, short
# round follows it.
foreach round {1 2} {
    unset_dont_use $restricted
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    set_dont_use $restricted
    repair_hold $hold_margin
    detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
    estimate_parasitics -placement
}
check_placement -verbose

# REPORTS
report_clock_tree 4_cts
set report [open $out/reports/4_cts.sram_leaves.txt w]
foreach {name model distance} $sram_buffers {
    puts $report [format "%s shares the input of %s, %.1f um away" $name $model $distance]
}
close $report
write_figures 4_cts [concat [clock_figures] [slack_figures] [cell_figures]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/4_cts.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/4_cts.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_cts.electrical.txt

save_stage 4_cts
