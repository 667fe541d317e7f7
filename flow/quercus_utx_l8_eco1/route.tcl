source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/quercus_utx_l8/route.tcl
source flow/quercus_utx_l8_eco1/eco.tcl
source flow/quercus_utx_l8_eco1/procs.tcl
read_corner_libraries
read_db $out/eco_3_repair.odb
set block [ord::get_db_block]
# The routing layers of set_parasitics keep the incremental router off M8 and M9
set_parasitics

# NETS TO ROUTE
# Every net on a new cell, and the start nets that lost a pin to the splice. The incremental
# router takes up the nets whose pins change after it starts, so each such net has a pin taken
# off and put back once it runs, and its old wires go.
set touched [dict create]
foreach inst [$block getInsts] {
    if {[is_new $inst] && ![is_fill $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched $net 1
            }
        }
    }
}
foreach list {eco_1_splice.touched.txt eco_2_place.touched.txt} {
    set file [open $out/reports/$list]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "touched net $name is not in the database"
        }
        dict set touched $net 1
    }
    close $file
}

# A net whose wires go also needs new global routes, or the detailed router leaves it open, so
# the pins without access that the route meets are freed in an incremental global route too.
proc free_pin_net {pin} {
    global block
    if {![regexp {^(.*)/([^/]+)$} $pin -> name terminal]
            || [set inst [$block findInst [escaped_name [plain_name $name]]]] eq "NULL"} {
        error "no pin $pin to free"
    }
    [$inst findITerm $terminal] getNet
}

# The incremental router knows only the nets that it read with global routes, so a new net,
# which has none, is made again once it runs. The first route of the ECO left all 403 new nets
# open without that.
proc route_again {nets} {
    global out block
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        if {![llength [$net getGuides]]} {
            set name [$net getName]
            set type [$net getSigType]
            odb::dbNet_destroy $net
            set net [odb::dbNet_create $block $name]
            $net setSigType $type
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $out/reports/5_eco.congestion.rpt
}

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set freed {}
foreach pin $eco_route_free_pins {
    set net [free_pin_net $pin]
    dict set touched $net 1
    lappend freed "$pin on [$net getName]"
}
route_again [dict keys $touched]

# DETAILED ROUTE
# The first route stopped after two iterations with DRT-1231 on a scan input that no new cell
# touches (products[54] of slice 1): the router found no access point for a pin whose old wire
# still held one. Such a pin's net is routed again from the global route and the detailed route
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
    set nets {}
    foreach {line pin} $pins {
        set net [free_pin_net $pin]
        lappend nets $net
        dict set touched $net 1
        lappend freed "$pin on [$net getName]"
    }
    route_again $nets
}
if {![design_is_routed -verbose]} {
    save_stage 5_eco_failed
    error "nets are left unrouted"
}
set report [open $out/reports/5_eco.freed.txt w]
puts $report [join $freed \n]
close $report

# REPORTS
set violations 0
set report [open $out/reports/5_eco.drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
write_figures 5_eco [list eco_nets_rerouted [dict size $touched] eco_nets_freed [llength $freed] \
    eco_route_attempts $attempt router_violations $violations]

save_stage 5_eco
