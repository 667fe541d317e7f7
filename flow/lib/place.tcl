source flow/lib/open.tcl
read_db $out/3_global.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $func_sdc
# The flow leaves scan_en free, so that its net keeps the buffer tree that placement gave it and
# the shift paths are timed, while sign-off holds it in each mode.
unset_case_analysis [get_ports $scan_enable]
set_parasitics
set_dont_use $dont_use

# TIMING REPAIR
# SLVT, kept out of placement and electrical repair, is open to timing repair alone. Repair
# aims past zero, because the clock tree and the routed wires take about 50 ps at SS.
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns

# LEGALIZATION
# The payload pins stand over the macro channel, which has no rows, so their port buffers must
# travel about 45 um down to the spine, beyond the legalizer's default reach.
detailed_placement -max_displacement [list $legalize_reach $legalize_reach]

# A second round recovers the slack that legalization cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns
detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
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
source flow/lib/path_groups.tcl
report_path_groups $out/reports/3_place.units.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/3_place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place.electrical.txt

save_stage 3_place

gui::show [join [list \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "save_image -width 2400 $out/reports/3_place.png"] "\n"] false
