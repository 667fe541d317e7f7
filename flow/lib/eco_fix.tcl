source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/$::env(DESIGN)/eco.tcl
read_corner_libraries
read_db $out/5_eco.odb
set block [ord::get_db_block]
set_parasitics

set file [open $out/reports/5_eco.plan.txt]
set plan [split [string trim [read $file]] \n]
close $file
set restores 0
set holds 0
set flavours 0

# FLAVOUR SWAPS
# A cell's twin of another threshold voltage has the same outline and pins (the kit's LEFs differ
# only in the implant layer), so a swap needs no legalization and no new routes.
set routed_steps {}
foreach step $plan {
    if {[lindex $step 0] eq "flavour"} {
        set inst [$block findInst [lindex $step 1]]
        set master [[ord::get_db] findMaster [lindex $step 2]]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "no instance or master for the plan's step: $step"
        }
        $inst swapMaster $master
        incr flavours
    } else {
        lappend routed_steps $step
    }
}

# The sink stage's figures stay, with the fix's router violations in place of its own where the
# fix routed.
proc write_fix_figures {violations} {
    global out restores holds flavours
    set file [open $out/reports/5_eco.txt]
    set figures [split [string trim [read $file]] \n]
    close $file
    if {$violations ne ""} {
        set figures [lsearch -all -inline -not -glob $figures "router_violations *"]
        lappend figures "router_violations $violations"
    }
    set file [open $out/reports/5_eco.txt w]
    puts $file [join [concat $figures [list "eco_restored_cells $restores" "eco_extracted_hold_buffers $holds" \
        "eco_flavour_cells $flavours"]] \n]
    close $file
}

# CHANGES
# The incremental router starts ahead of every change, and each net whose pins change is
# taken off and put back once it runs, so that it gets new global routes.
if {[llength $routed_steps]} {
    remove_fillers
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set changed {}
    set cell [[ord::get_db] findMaster $eco_hold_cell]
    foreach step $routed_steps {
        set kind [lindex $step 0]
        set inst [$block findInst [lindex $step 1]]
        if {$inst eq "NULL"} {
            error "no instance [lindex $step 1] for the plan's step: $step"
        }
        if {$kind eq "restore"} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $step 2]]
            lappend changed $inst
            incr restores
        } elseif {$kind eq "hold"} {
            set iterm [$inst findITerm [lindex $step 2]]
            set buffer [odb::dbInst_create $block $cell "eco_extracted_hold_[incr holds]"]
            set output [odb::dbNet_create $block "[$buffer getName].net"]
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            lappend changed $buffer
        } else {
            error "unknown step in the plan: $step"
        }
    }

    # Only the changed cells move in legalization.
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

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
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

    set fillers {}
    foreach flavour $place_flavours {
        foreach fill $fill_cells {
            lappend fillers ${fill}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect

    # DETAILED ROUTE
    # A pin without access point (DRT-1231) on an untouched net frees that net, and the route
    # starts again, as in the ECO's route.
    set_thread_count $::env(ROUTE_THREADS)
    for {set attempt 1} {1} {incr attempt} {
        set transcript $out/reports/5_eco.fix_route_$attempt.log
        set command [list detailed_route -output_drc $out/reports/5_eco.fix.drc.rpt -droute_end_iter $route_iterations \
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
        global_route -end_incremental -congestion_report_file $out/reports/5_eco.congestion.rpt
    }
    if {![design_is_routed]} {
        save_stage 5_eco_failed
        error "nets are left unrouted"
    }

    set violations 0
    set report [open $out/reports/5_eco.fix.drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report

    write_fix_figures $violations
    save_stage 5_eco
} elseif {$flavours} {
    write_fix_figures ""
    save_stage 5_eco
}
write_figures 5_eco.fix [list eco_restored_cells $restores eco_extracted_hold_buffers $holds eco_flavour_cells $flavours]
