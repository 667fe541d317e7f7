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
set blockages {}
if {$columns ne "NULL"} {
    # The global placer counts every placement blockage as fixed area inside each region: the soft
    # blockage over the macro channel made every column read 665 um2 fuller than it was, and the
    # placer raised the columns' target density to 0.87 to 0.95 (run place-l8-flanks). The
    # blockages stand aside during global placement; the channel has no rows to place into.
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
        odb::dbBlockage_destroy $blockage
    }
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

# SCAN ENABLE BY COLUMN
# Where the floorplan has slice columns, the scan enable reaches each slice and the rest of the
# core through a buffer of its own, which global placement puts among its loads (a slice's buffer
# in its column), and repair builds each part's tree there. Left to
# repair alone, the enable's tree of 7,000 loads spread its nets over the die: about 165 of them
# crossed the cluster (run place-l8-flanks).
if {$columns ne "NULL"} {
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set parts {}
    foreach pin [$enable_net getITerms] {
        set inst [$pin getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$pin getMTerm] getName] ne "SE"} {
            continue
        }
        if {[regexp {g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]} {
            set part slice_$slice
        } else {
            set part core
        }
        dict lappend parts $part $pin
    }
    set buffer_master [[ord::get_db] findMaster $port_buffer]
    dict for {part pins} $parts {
        # A cell and a net of one name stop the written netlist from reading back (run
        # route-l8), so the buffer and its net are named apart.
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$part]
        set net [odb::dbNet_create $block scan_en_$part]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        set group [$block findGroup $part]
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
    }
}

# GLOBAL PLACEMENT
# With slice regions, the buffers that the timing-driven iterations insert join no region, and
# those among a slice's cells are then held by the top level's density inside a column: the
# top level diverged (GPL-0305) once the scan enable's parts had been buffered there (run
# place-l8-flanks). There the iterations keep no resizer change, and repair follows placement.
set placement_args {}
if {$columns ne "NULL"} {
    lappend placement_args -keep_resize_below_overflow 0
}
global_placement -timing_driven -routability_driven -density $place_density {*}$placement_args

foreach {domain group region} $regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbPowerDomain_destroy $domain
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach entry $blockages {
    lassign $entry x_min y_min x_max y_max soft
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    if {$soft} {
        $blockage setSoft
    }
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
