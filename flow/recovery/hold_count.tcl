# HOLD BUFFERS BY STAGE
# The repair's own buffers are named hold<n>, the class repair's hold_input_<n> and
# hold_macro_<n>, and the ECO stage's on extraction eco_extracted_hold_<n>.
set folder $::env(RECOVERY_LEVEL_BUILD)
foreach stage $::env(RECOVERY_COUNT_STAGES) {
    if {![file readable $folder/$stage.odb]} {
        error "cannot read $folder/$stage.odb"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $folder/$stage.odb
    set block [[$database getChip] getBlock]
    set units [$block getDbUnitsPerMicron]
    set counts {block 0 input 0 macro 0 extracted 0}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^hold\d+$} $name]} {
            set kind block
        } elseif {[regexp {^hold_(input|macro)_\d+$} $name -> kind]} {
        } elseif {[regexp {^eco_extracted_hold_\d+$} $name]} {
            set kind extracted
        } else {
            continue
        }
        dict incr counts $kind
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts [format "%s %s total %d area %.2f" $stage $counts [tcl::mathop::+ {*}[dict values $counts]] $area]
    odb::dbDatabase_destroy $database
}
