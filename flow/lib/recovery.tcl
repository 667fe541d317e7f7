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
