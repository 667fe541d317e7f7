set corners {ss ff}

# Setup is repaired at SS and hold at SS and FF, so both corners share one session. The macros
# have a typical view alone, and the constraints derate it at either corner.
proc read_corner_libraries {} {
    global corners place_flavours macros lib_dir platform_dir
    source $platform_dir/liberty_suppressions.tcl
    # The FF and SS views of a few XOR cells split their arcs differently, and the macro views
    # are read once for each corner.
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [liberty_files [string toupper $corner] $place_flavours] {
            read_liberty -corner $corner $library
        }
        foreach macro $macros {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc restricted_cells {} {
    global repair_flavours_restricted
    set cells {}
    foreach flavour $repair_flavours_restricted {
        lappend cells {*}[get_lib_cells *_ASAP7_75t_$flavour]
    }
    return $cells
}

# Functional constraints once the tree is built, so that the port budgets count from the
# registers' mean clock arrival.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc flow/constraints/quercus_utx_func.sdc
}

# Hold does not depend on the period, so shift mode needs no constraints of its own here. With the
# test controls free, the timer sees the functional and the scan data inputs of every flop at once.
# Case analysis to 1 would not serve, because an ICG whose SE is held at 1 passes no rising edge in
# OpenSTA and the registers behind it would go untimed.
proc free_test_controls {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
}

proc hold_test_controls {} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

proc repair_hold {margin} {
    global input_hold_margin
    free_test_controls
    repair_timing -hold -hold_margin $margin -verbose
    if {[info exists input_hold_margin] && $input_hold_margin > $margin} {
        repair_input_hold $input_hold_margin
    }
    hold_test_controls
}

# INPUT PORT HOLD
# Paths from the input ports lose more hold to routing and extraction than paths between
# registers, so a level can give them a margin of their own. Each endpoint below it gets a delay
# buffer ahead of its pin, round after round.
proc repair_input_hold {margin} {
    global input_hold_cell input_hold_rounds input_hold_buffers
    if {![info exists input_hold_buffers]} {
        set input_hold_buffers 0
    }
    for {set round 1} {$round <= $input_hold_rounds} {incr round} {
        set ends {}
        foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path_end endpoint]
            if {![$pin is_top_level_port]} {
                dict set ends [get_full_name $pin] $pin
            }
        }
        if {![dict size $ends]} {
            return
        }
        dict for {name pin} $ends {
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set buffer "input_hold_[incr input_hold_buffers]"
            insert_buffer -buffer_cell $input_hold_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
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
    repair_timing -recover_power 100 -setup_margin $lowest -verbose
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

# REPORTS

proc write_figures {name figures} {
    global out
    set report [open $out/reports/$name.txt w]
    foreach {key value} $figures {
        puts $report "$key $value"
    }
    close $report
}

proc slack_figures {} {
    global corners
    set figures {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend figures ${check}_wns_${corner}_ps \
                [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            lappend figures ${check}_tns_${corner}_ps \
                [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    free_test_controls
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        lappend figures scan_hold_wns_${corner}_ps \
            [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    hold_test_controls
    return $figures
}

# Late arrival of the rising edge at each register and macro clock pin, by clock and corner. Clock
# gates are no sinks and are left out. The early arrivals lie 10% lower under the derates.
proc clock_arrivals {} {
    sta::worst_slack_cmd max
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
        }
    }
    foreach macro [find_macros] {
        dict set pins [$macro getName] [get_pins [$macro getName]/clk]
    }
    set arrivals {}
    dict for {cell pin} $pins {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict set arrivals [list $clock $corner] $cell [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    return $arrivals
}

# Registers and macros that capture from an input port or launch to an output port.
proc port_registers {} {
    set cells {}

    # The timer frees the path ends of one search at the next, so each list is read before
    # the next search.
    set inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $inputs {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set outputs [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $outputs {
        set pin [get_property $path_end startpoint]
        if {![$pin is_top_level_port]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $cells]
}

proc clock_figures {} {
    global corners
    set arrivals [clock_arrivals]
    set port_cells [port_registers]
    set figures {}
    foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
        foreach corner $corners {
            if {![dict exists $arrivals [list $clock $corner]]} {
                error "no propagated arrival of $clock at $corner"
            }
            set times [dict get $arrivals [list $clock $corner]]
            set values [dict values $times]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set offset 0.0
            set ports 0
            foreach cell $port_cells {
                if {[dict exists $times $cell]} {
                    set offset [expr {max($offset, abs([dict get $times $cell] - $mean))}]
                    incr ports
                }
            }
            lappend figures ${clock}_sinks_$corner [llength $values]
            lappend figures ${clock}_arrival_min_${corner}_ps [format %.1f $low]
            lappend figures ${clock}_arrival_mean_${corner}_ps [format %.1f $mean]
            lappend figures ${clock}_arrival_max_${corner}_ps [format %.1f $high]
            lappend figures ${clock}_arrival_spread_${corner}_ps [format %.1f [expr {$high - $low}]]
            lappend figures ${clock}_port_registers_$corner $ports
            lappend figures ${clock}_port_register_offset_${corner}_ps [format %.1f $offset]
        }
    }
    return $figures
}

proc report_clock_tree {name} {
    global out corners
    set file $out/reports/$name.skew.txt
    file delete $file
    foreach corner $corners {
        report_clock_skew -setup -scenes $corner -digits 1 >> $file
        report_clock_skew -hold -scenes $corner -digits 1 >> $file
        report_clock_latency -scenes $corner -digits 1 >> $file
    }
}

proc cell_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set clock_cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set flavours {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        switch -regexp -- [$master getName] {
            {^(FILLER|DECAP)} { continue }
            {^TAPCELL} { set tap_area [expr {$tap_area + $area}]; continue }
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
        dict incr flavours $flavour
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
            && [regexp {^(BUF|INV)} [$master getName]]} {
            incr clock_cells
        }
    }
    set figures [list cells $cells cells_clock_tree $clock_cells]
    dict for {flavour count} $flavours {
        lappend figures cells_$flavour [format "%d %.1f%%" $count [expr {100.0 * $count / $cells}]]
    }
    lappend figures cell_area_um2 [format %.1f $cell_area]
    lappend figures macro_area_um2 [format %.1f $macro_area]
    lappend figures utilization [format %.4f [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
    return $figures
}
