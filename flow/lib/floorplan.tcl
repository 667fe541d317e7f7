source flow/lib/open.tcl
read_physical
read_libraries SS
read_verilog $out/1_synth.v
link_design $design

# OUTLINE
# The core holds the synthesized cells and the macros at the starting utilization, and the die
# keeps the aspect ratio with the core margin added all round.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set margin $core_margin
set die_height [expr {(2.0 * ($die_aspect + 1) * $margin + sqrt(pow(2.0 * ($die_aspect + 1) * $margin, 2) - 4.0 * $die_aspect * (4.0 * $margin * $margin - $core_target))) / (2.0 * $die_aspect)}]
foreach library [[ord::get_db] getLibs] {
    if {[set row_site [$library findSite $site]] ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($die_aspect * $die_height / $site_width) * $site_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS, KEEP-OUTS AND PINS
source flow/$design/floorplan.tcl

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# POWER GRID
source flow/$design/pdn.tcl

# TIES
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# REPORTS
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open $out/reports/2_floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
save_stage 2_floorplan
