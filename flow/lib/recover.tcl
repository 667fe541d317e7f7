source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/$::env(DESIGN)/route.tcl
set stage $::env(RECOVERY_STAGE)
set name [dict get {4_cts 4_recover 5_global 5_recover} $stage]
read_corner_libraries
read_db $out/$stage.odb
set block [ord::get_db_block]
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_dont_use [restricted_cells]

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
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    set end_inst [[sta::sta_to_db_pin $end] getInst]
    if {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
        return macro
    }
    set slice {^u_utx\.g_slice\\?\[(\d+)\\?\]\.}
    if {[regexp $slice [$start_inst getName] -> first] && [regexp $slice [$end_inst getName] -> second]
            && $first == $second} {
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
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {![$inst isDoNotTouch]} {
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

# RECOVERY
# Recovery runs in a session of its own after each stage's repairs. After global route the
# incremental router starts ahead of every change: started after the class buffers, as in the
# global route stage, it stopped with Signal 11 in addDirtyNet, and a full route instead moved
# setup by up to 67 ps from the routes that the repairs had seen (run route-l8b).
proc estimate {} {
    global stage
    if {$stage eq "4_cts"} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

proc start_routes {} {
    global stage route_layer_adjustments
    if {$stage eq "5_global"} {
        foreach {layer adjustment} $route_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -start_incremental
    }
}

# The clock tree stays in place in legalization.
proc settle {} {
    global block legalize_reach stage out
    set locked {}
    foreach inst [$block getInsts] {
        set output [$inst getFirstOutput]
        if {[$inst getPlacementStatus] eq "PLACED" && $output ne "NULL" && [$output getNet] ne "NULL"
                && [[$output getNet] getSigType] eq "CLOCK"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    if {$stage eq "5_global"} {
        # The incremental router reroutes the changed nets alone and runs no iterations to remove
        # overflow. With the constraints read on parasitics, the recovery and repairs of the
        # revision's first phase left it congested (GRT-0116), where a full route of the same
        # placement ended with no overflow after 6 extra iterations. The stage then routes the
        # block again in full, and the second phase repairs on those routes.
        if {[catch {global_route -end_incremental -congestion_report_file $out/reports/5_recover.congestion.rpt} message]} {
            if {![string match *GRT-0116* $message]} {
                error $message
            }
            lappend ::full_routes "incremental route ended with congestion (GRT-0116), routed again in full"
            global_route -congestion_report_file $out/reports/5_recover.congestion.rpt
        } else {
            lappend ::full_routes "incremental route ended without congestion"
        }
    }
    estimate
}
set ::full_routes {}

# LEAF SPAN
# A level that sets leaf_span gives the far registers of the tree's leaves buffers of their own
# before recovery (recovery.tcl, split_far_sinks). The rest of the tree stays in place while the
# new buffers are legalized, and they are locked with it.
if {$stage eq "4_cts" && [info exists leaf_span]} {
    set split [split_far_sinks $leaf_span $out/reports/4_recover.leaf_span.txt]
    set locked {}
    foreach inst [$block getInsts] {
        set output [$inst getFirstOutput]
        if {[$inst getPlacementStatus] eq "PLACED" && $output ne "NULL" && [$output getNet] ne "NULL"
                && [[$output getNet] getSigType] eq "CLOCK" && $inst ni $split} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $split {
        $inst setPlacementStatus LOCKED
    }
    check_placement -verbose
}

estimate
write_figures $name.before [slack_figures]
set cells {}
foreach inst [$block getInsts] {
    dict set cells $inst [[$inst getMaster] getName]
}
start_routes
if {![recover_power $stage]} {
    error "no recovery floors for $stage"
}

# Recovery downsizes drivers without regard to their slew, which left four pins over the slew
# limit at SS (run signoff-l8b-a89ddde), so the electrical repair follows it.
estimate
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate
set hold_classes_deferred 0
repair_hold $hold_margin
settle

# REPAIR ON THE NEW ROUTES
if {$stage eq "5_global"} {
    write_figures 5_recover.rerouted [slack_figures]
    start_routes
    unset_dont_use [restricted_cells]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    set_dont_use [restricted_cells]
    repair_hold $hold_margin
    settle
}

# REPORTS
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells $inst]} {
        incr added
    }
}
set figures [concat [slack_figures] [cell_figures] [list cells_added_after_recovery $added]]
if {$stage eq "5_global"} {
    set report [open $out/reports/5_recover.routes.txt w]
    puts $report [join $::full_routes \n]
    close $report
}
write_figures $name $figures
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/$name.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/$name.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/$name.electrical.txt

# TIMING GATE
if {$stage eq "5_global"} {
    set misses {}
    foreach {key value} $figures {
        if {[regexp {^setup_wns_ss_ps$} $key] && $value < $route_setup_floor} {
            lappend misses "$key $value"
        }
        if {[regexp {^(scan_)?hold_wns_\w+_ps$} $key] && $value < $route_hold_floor} {
            lappend misses "$key $value"
        }
    }
    if {[llength $misses]} {
        save_stage 5_recover_failed
        error "timing after recovery is outside the floors for detailed routing: [join $misses {, }]"
    }
}

save_stage $name
