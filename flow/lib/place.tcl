source flow/lib/open.tcl
source $out/1_synth.scopes.tcl
read_db $out/3_scan.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc flow/constraints/quercus_utx_func.sdc
set_parasitics
set_dont_use $dont_use

# SLVT is kept for timing repair, because of the leakage cap on its share of cells.
set restricted {}
foreach flavour $repair_flavours_restricted {
    lappend restricted {*}[get_lib_cells *_ASAP7_75t_$flavour]
}
set_dont_use $restricted

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/lib/stitch.tcl

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so the test controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# REPAIR
estimate_parasitics -placement
repair_design
unset_dont_use $restricted
repair_timing -setup -repair_tns 100
set_dont_use $restricted

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report [open $out/reports/3_place.txt w]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    regexp {^([A-Z]+)} [$master getName] -> kind
    dict incr kinds $kind
}
puts $report "cells $cells"
dict for {flavour count} $flavours {
    puts $report [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
dict for {kind count} [lsort -stride 2 $kinds] {
    puts $report "cells_$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/3_place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place.electrical.txt

save_stage 3_place

gui::show "save_image -width 2400 $out/reports/3_place.png" false
