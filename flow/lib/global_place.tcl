source flow/lib/open.tcl
source $out/1_synth.scopes.tcl
read_db $out/3_scan.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $func_sdc
# The flow leaves scan_en free, so that placement buffers its net and the shift paths are timed,
# while sign-off holds it in each mode.
unset_case_analysis [get_ports $scan_enable]
set_parasitics
set_dont_use $dont_use

# SLVT is kept for timing repair, because of the leakage cap on its share of cells.
set restricted {}
foreach flavour $repair_flavours_restricted {
    lappend restricted {*}[get_lib_cells *_ASAP7_75t_$flavour]
}
set_dont_use $restricted

# SLICE REGIONS
# Where the floorplan has slice columns, each slice's cells are held in their column by a region
# during global placement. The regions go again afterwards, because the legalizer keeps every
# cell outside a region's group out of it, the repair and clock buffers among them.
set columns [odb::dbStringProperty_find $block slice_columns]
set regions {}
if {$columns ne "NULL"} {
    foreach {slice x_min y_min x_max y_max} [$columns getValue] {
        set region [odb::dbRegion_create $block slice_$slice]
        odb::dbBox_create $region $x_min $y_min $x_max $y_max
        set group [odb::dbGroup_create $region slice_$slice]
        set domain [odb::dbPowerDomain_create $block slice_$slice]
        $domain setGroup $group
        lappend regions $domain $group $region
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED PLACED}} {
            continue
        }
        if {[regexp {g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]} {
            [$block findGroup slice_$slice] addInst $inst
        }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

foreach {domain group region} $regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbPowerDomain_destroy $domain
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/lib/stitch.tcl

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [get_nets [[[$block findBTerm test_mode] getNet] getName]] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

save_stage 3_global
