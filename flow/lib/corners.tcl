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
    free_test_controls
    repair_timing -hold -hold_margin $margin -verbose
    hold_test_controls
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
