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

# POWER RECOVERY
# A level that recovers power at a stage gives that stage a setup floor at SS for each path class
# in power_recovery. Paths of a class whose floor lies above the lowest floor keep their cells
# while their slack is under it. Each cell that recovery changes keeps its first master in a
# property, so that the ECO stage after routing upsizes only those.
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port]} {
        return input
    }
    if {[$end is_top_level_port]} {
        return output
    }
    set start_cell [get_full_name [get_cells -of_objects $start]]
    set end_cell [get_full_name [get_cells -of_objects $end]]
    foreach cell [list $start_cell $end_cell] {
        if {[[[sta::sta_to_db_inst [get_cells $cell]] getMaster] isBlock]} {
            return macro
        }
    }
    if {[regexp {^u_utx\.g_slice\[(\d+)\]\.} $start_cell -> first]
            && [regexp {^u_utx\.g_slice\[(\d+)\]\.} $end_cell -> second] && $first == $second} {
        return slice
    }
    return spine
}

proc recover_power {stage} {
    global power_recovery out
    if {![info exists power_recovery] || ![dict exists $power_recovery $stage]} {
        return 0
    }
    set floors [dict get $power_recovery $stage]
    set lowest [tcl::mathfunc::min {*}[dict values $floors]]
    set highest [tcl::mathfunc::max {*}[dict values $floors]]
    set block [ord::get_db_block]

    set held {}
    if {$highest > $lowest} {
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $highest] {
            set class [path_class $path_end]
            if {![dict exists $floors $class]} {
                error "no recovery floor for path class $class at $stage"
            }
            if {[get_property $path_end slack] >= [dict get $floors $class]} {
                continue
            }
            foreach pin [[$path_end path] pins] {
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
                    $inst setDoNotTouch 1
                    dict set held $inst 1
                }
            }
        }
    }

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    # Recovery stops with Signal 11 unless the power analysis has run in the session first.
    report_power -corner ss > $out/reports/$stage.power_before_recovery.txt
    repair_timing -recover_power 100 -setup_margin $lowest -verbose
    report_power -corner ss > $out/reports/$stage.power_after_recovery.txt
    foreach inst [dict keys $held] {
        $inst setDoNotTouch 0
    }

    set changed 0
    set report [open $out/reports/$stage.recovered.txt w]
    puts $report "held [dict size $held] cells on paths under their class floor"
    dict for {inst master} $masters {
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            incr changed
            puts $report "[$inst getName] $master $now"
            if {[odb::dbStringProperty_find $inst recovered_from] eq "NULL"} {
                odb::dbStringProperty_create $inst recovered_from $master
            }
        }
    }
    close $report
    write_figures $stage.recovery [list cells_recovered $changed cells_held [dict size $held]]
    return 1
}

