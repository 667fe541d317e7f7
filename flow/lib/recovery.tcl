# CONSTRAINTS ON PARASITICS
# The port budgets count from the register whose clock arrival lies nearest the mean, chosen when
# the constraints are read. Read before any parasitics, as corners.tcl does, the choice follows
# arrivals without wires. On revision B's final database (record signoff-988646b) a session that
# read them so, as the ECO plan did, took u_utx.shadow_coef[33], 407 ps at SS on the extraction,
# where sign-off, reading them on its own extraction, took u_utx.u_framer.divisor[5] at 355 ps: the
# plan's output budgets were 52 ps looser than sign-off's, and scan_out[10], +37.3 ps in the plan,
# signed off at -14.1 ps. Here the parasitics come first: the placement estimate with the tree's
# clock wires, or with "none" the parasitics that the session has already read.
proc read_constraints {{parasitics placement}} {
    global clock_wire_layer
    switch $parasitics {
        placement {
            set_parasitics
            set_wire_rc -clock -layer $clock_wire_layer
            estimate_parasitics -placement
        }
        none {}
        default { error "read_constraints: no parasitics $parasitics" }
    }
    set ::clock_tree_built 1
    read_sdc flow/constraints/quercus_utx_func.sdc
}

# HOLD
set hold_classes_deferred 0

# Taken in place of the repair of corners.tcl: the block-wide margin first, then each class's own.
proc repair_hold {margin} {
    global hold_class_margins hold_classes_deferred
    free_test_controls
    repair_timing -hold -hold_margin $margin -verbose
    if {[info exists hold_class_margins] && !$hold_classes_deferred} {
        dict for {class class_margin} $hold_class_margins {
            if {$class_margin > $margin} {
                repair_class_hold $class $class_margin
            }
        }
    }
    hold_test_controls
}

# HOLD BY PATH CLASS
# Paths from the input ports and paths to and from the macros lose more hold to routing and
# extraction than paths between registers, so a level can give them margins of their own. Each
# endpoint of such a path below its margin gets a delay buffer ahead of its pin, round after
# round.
# The timer frees the path ends of one search at the next, so each search's endpoints are read
# before the next one.
proc class_endpoints {class margin} {
    set macros [get_cells [lmap inst [find_macros] {$inst getName}]]
    set options [list -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    switch $class {
        input { set searches [list [list -from [all_inputs -no_clocks]]] }
        macro { set searches [list [list -to $macros] [list -from $macros]] }
        default { error "no hold class $class" }
    }
    set ends {}
    foreach search $searches {
        foreach path_end [find_timing_paths {*}$search {*}$options] {
            set pin [get_property $path_end endpoint]
            if {![$pin is_top_level_port]} {
                dict set ends [get_full_name $pin] $pin
            }
        }
    }
    return $ends
}

proc repair_class_hold {class margin} {
    global hold_class_cell hold_class_rounds hold_class_buffers
    if {![info exists hold_class_buffers]} {
        set hold_class_buffers 0
    }
    for {set round 1} {$round <= $hold_class_rounds} {incr round} {
        set ends [class_endpoints $class $margin]
        if {![dict size $ends]} {
            return
        }
        dict for {name pin} $ends {
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set buffer "hold_${class}_[incr hold_class_buffers]"
            insert_buffer -buffer_cell $hold_class_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
                -location $location -buffer_name $buffer -net_name "$buffer.net"
        }
        estimate_parasitics -placement
    }
}

# LEAF SPAN
# Sinks clustered 20 to a leaf within 60 um still left leaves whose registers lay far from their
# buffer: on revision B's tree (record signoff-988646b) clknet_leaf_4_clk_core_regs, driven from
# x = 72.8 um, held the core reset synchronizer at x = 3.2 um and three registers at x = 28.9 um,
# and those five clock pins signed off at 75.1 ps of slew at TT against 60. Each register farther
# than leaf_span from its leaf buffer (Manhattan, centre to centre) moves to a new buffer of the
# same master, fed from the leaf buffer's own input net, so that it stays at the same level of the
# tree. Far registers within leaf_span of the farthest one share a buffer, placed at their centre.
proc leaf_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_far_sinks {span_um report_file} {
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu $span_um]
    set made {}
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [leaf_center $driver] x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [leaf_center $inst] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance > $span} {
                lappend far [list $distance $iterm $x $y]
            }
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[llength $far] && [llength $far] == $loads} {
            lappend lines "[$net getName]: all [llength $far] loads over $span_um um, left on their buffer"
            continue
        }
        set far [lsort -integer -decreasing -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] - - sx sy
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry - iterm x y
                if {abs($x - $sx) + abs($y - $sy) <= $span} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                set sum_x [expr {$sum_x + [lindex $entry 2]}]
                set sum_y [expr {$sum_y + [lindex $entry 3]}]
            }
            set cx [expr {$sum_x / [llength $group]}]
            set cy [expr {$sum_y / [llength $group]}]
            set master [$driver getMaster]
            set name "[$driver getName]_split[expr {[llength $made] + 1}]"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "$name.clk"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm Y] connect $output
            set names {}
            foreach entry $group {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $output
                lappend names [[$iterm getInst] getName]
            }
            $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend made $buffer
            lappend lines [format "%s: %d of its registers up to %.1f um away to %s at (%.1f, %.1f): %s" \
                [$net getName] [llength $group] [ord::dbu_to_microns [lindex $group 0 0]] $name \
                [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [join $names {, }]]
        }
    }
    set report [open $report_file w]
    puts $report "[llength $made] leaf buffers added for registers over $span_um um from their leaf buffer"
    foreach line $lines {
        puts $report $line
    }
    close $report
    return $made
}
