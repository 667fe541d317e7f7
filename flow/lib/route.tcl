source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/route.tcl
read_db $out/$route_start.odb
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# FILL
# Filler and decap cells go in ahead of detailed routing, so that the router sees their metal.
set fillers {}
foreach flavour $place_flavours {
    foreach cell $fill_cells {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
# A report after every iteration shows where a route that stops converging is stuck.
detailed_route \
    -output_drc $out/reports/5_route.drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $route_iterations \
    -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# REPORTS
set violations 0
set report [open $out/reports/5_route.drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
write_figures 5_route [list router_violations $violations]

save_stage 5_route
