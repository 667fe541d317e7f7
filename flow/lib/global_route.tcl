source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/$::env(DESIGN)/route.tcl
read_corner_libraries
read_db $out/$global_route_start.odb
set block [ord::get_db_block]
read_constraints
set_parasitics
set restricted [restricted_cells]
set_dont_use $dont_use
set_dont_use $restricted

# GLOBAL ROUTE
# The router stops with an error on any overflow that its congestion iterations leave.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_global.congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures 5_global.initial [slack_figures]

# REPAIR ON GLOBAL ROUTES
# Buffers on the long payload nets land in the macro channel, which has no rows, so legalization
# takes the placement's reach.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
global_route -end_incremental -congestion_report_file $out/reports/5_global.congestion_design.rpt
estimate_parasitics -global_routing

unset_dont_use $restricted
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use $restricted
repair_hold $hold_margin
global_route -start_incremental
detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
global_route -end_incremental -congestion_report_file $out/reports/5_global.congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

set figures [concat [slack_figures] [cell_figures]]
write_figures 5_global $figures
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/5_global.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/5_global.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_global.electrical.txt

# TIMING GATE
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
    save_stage 5_global_failed
    error "timing on the global routes is outside the floors for detailed routing: [join $misses {, }]"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit no diode cell, so the check runs but
# nothing can be repaired. A finding stops the stage.
check_antennas -report_file $out/reports/5_global.antennas.txt
if {[check_antennas]} {
    error "antenna violations, see $out/reports/5_global.antennas.txt"
}

# The clock tree's cells were locked after the tree for the legalizations; they are saved
# placed again.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

save_stage 5_global
