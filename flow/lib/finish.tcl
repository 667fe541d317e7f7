source flow/lib/open.tcl
source flow/lib/corners.tcl
read_corner_libraries
read_db $out/5_eco.odb
set block [ord::get_db_block]
read_constraints
set_parasitics

# DATABASE AND VIEWS
global_connect
save_stage 6_final
write_def $out/6_final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v
write_abstract_lef -bloat_occupied_layers $out/6_final.lef
write_sdc -no_timestamp $out/6_final.sdc

# PARASITICS
# The kit's extraction rules hold one RC corner, so SS and FF read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}

# REPORTS
set router [open $out/reports/5_eco.txt]
set violations ""
while {[gets $router line] >= 0} {
    regexp {^router_violations (\d+)$} $line -> violations
}
close $router
if {$violations eq ""} {
    error "no router_violations line in $out/reports/5_eco.txt"
}

report_clock_tree 6_final
write_figures 6_final [concat [slack_figures] [clock_figures] [cell_figures] [list router_violations $violations]]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/6_final.setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/6_final.hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final.electrical.txt
report_design_area > $out/reports/6_final.area.txt

# LAYOUT PICTURE
# Supply straps and fill cells hide the cells and signal wires, so both are left out.
gui::show [join [list \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "save_image -width 2400 $out/reports/6_final.png" \
    "save_image -width 800 $out/reports/6_final_small.png"] "; "] false
