# REPAIR ON EXTRACTED PARASITICS
# Setup at SS and hold at SS and FF, in both modes, are judged on the routed wires. The kit's
# technology LEF gives the cuts no resistance, so they take the values of the kit's RC settings
# before extraction, as the estimates of earlier stages do.
proc cut_resistances {} {
    global platform_dir
    set file [open $platform_dir/setRC.tcl]
    set cuts {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohms]} {
            dict set cuts $layer [expr {1000.0 * $kohms}]
        }
    }
    close $file
    if {![dict size $cuts]} {
        error "no cut resistance in $platform_dir/setRC.tcl"
    }
    return $cuts
}

proc extract_routed {name} {
    global out corners platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $out/$name.spef
    }
}

proc figure {figures key} {
    if {![dict exists $figures $key]} {
        error "no figure $key"
    }
    dict get $figures $key
}

dict for {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_routed 5_eco.extracted
set extracted_before [slack_figures]
write_figures 5_eco.extracted_before $extracted_before

set setup_miss [expr {[figure $extracted_before setup_wns_ss_ps] < $eco_setup_target}]
set hold_miss 0
foreach key {hold_wns_ss_ps hold_wns_ff_ps scan_hold_wns_ss_ps scan_hold_wns_ff_ps} {
    if {[figure $extracted_before $key] < $eco_hold_target} {
        set hold_miss 1
    }
}

set upsized {}
set extracted_hold_buffers {}
if {$setup_miss || $hold_miss} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    remove_fillers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # SETUP
    # Only the cells that power recovery made smaller grow again, back to the master that they
    # had, one failing path after another. The resizer refuses to work on read parasitics
    # (EST-0104), so the moves are made here on the extraction.
    if {$setup_miss} {
        set restored {}
        for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
            set shrunk {}
            foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $eco_setup_margin] {
                foreach pin [[$path_end path] pins] {
                    if {[$pin is_top_level_port]} {
                        continue
                    }
                    set inst [[sta::sta_to_db_pin $pin] getInst]
                    set original [odb::dbStringProperty_find $inst recovered_from]
                    if {$original ne "NULL" && ![dict exists $restored $inst]} {
                        dict set shrunk $inst [$original getValue]
                    }
                }
            }
            if {![dict size $shrunk]} {
                break
            }
            dict for {inst master} $shrunk {
                $inst swapMaster [[ord::get_db] findMaster $master]
                dict set restored $inst 1
            }
        }
    }

    # HOLD
    # A delay buffer ahead of each endpoint below the margin, in both modes.
    if {$hold_miss} {
        free_test_controls
        set cell [[ord::get_db] findMaster $eco_hold_cell]
        for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
            set ends {}
            foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $eco_hold_margin] {
                set pin [get_property $path_end endpoint]
                if {![$pin is_top_level_port]} {
                    dict set ends [get_full_name $pin] [list $pin [get_property $path_end slack]]
                }
            }
            if {![dict size $ends]} {
                break
            }
            dict for {name entry} $ends {
                lassign $entry pin slack
                set iterm [sta::sta_to_db_pin $pin]
                set net [$iterm getNet]
                set buffer_name "eco_extracted_hold_[expr {[llength $extracted_hold_buffers] + 1}]"
                set buffer [odb::dbInst_create $block $cell $buffer_name]
                set output [odb::dbNet_create $block "$buffer_name.net"]
                $iterm disconnect
                $iterm connect $output
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $output
                $buffer setLocation {*}[[$iterm getInst] getLocation]
                $buffer setPlacementStatus PLACED
                lappend extracted_hold_buffers [format "%s round %d: %s at %.1f ps" $buffer_name $round $name $slack]
            }
        }
        hold_test_controls
    }

    # LEGALIZATION AND NETS
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst]} {
            lappend changed $inst
        } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            lappend upsized [list [$inst getName] [dict get $masters $inst] [[$inst getMaster] getName]]
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched $net 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental -congestion_report_file $out/reports/5_eco.congestion.rpt

    set fillers {}
    foreach flavour $place_flavours {
        foreach cell $fill_cells {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect

    # A detailed route on the routed block can stop with DRT-1231 on a pin that no change
    # touched, as the ECO's did. Such a pin's net loses its wires and global routes, and the
    # route starts again.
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
            if {![regexp {^(.*)/([^/]+)$} $pin -> cell terminal]
                    || [set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $cell]]]] eq "NULL"} {
                error "no pin $pin to free"
            }
            set net [[$inst findITerm $terminal] getNet]
            dict set touched $net 1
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
        global_route -end_incremental -congestion_report_file $out/reports/5_eco.congestion.rpt
    }
    if {![design_is_routed]} {
        save_stage 5_eco_failed
        error "nets are left unrouted"
    }
    extract_routed 5_eco.extracted
}

set report [open $out/reports/5_eco.extracted.txt w]
foreach line $upsized {
    puts $report "upsized [join $line { }]"
}
foreach line $extracted_hold_buffers {
    puts $report "hold buffer $line"
}
close $report
write_figures 5_eco.extracted_after [concat [slack_figures] \
    [list eco_cells_upsized [llength $upsized] eco_extracted_hold_buffers [llength $extracted_hold_buffers]]]
