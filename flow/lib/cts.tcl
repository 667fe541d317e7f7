source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$design/cts.tcl
read_corner_libraries
read_db $out/3_place.odb
set block [ord::get_db_block]
read_sdc flow/constraints/quercus_utx_func.sdc
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set restricted [restricted_cells]
set_dont_use $dont_use
set_dont_use $restricted

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own that arrives well before the
# registers. Their clock pins leave the clock net now and get leaf buffers of the register tree
# once it stands.
set sram_clocks {}
foreach macro [find_macros] {
    foreach pin [$macro getITerms] {
        if {[[$pin getMTerm] getName] eq "clk"} {
            lappend sram_clocks $pin [$pin getNet]
            $pin disconnect
        }
    }
}
if {[llength $sram_clocks] != 2 * [llength [find_macros]]} {
    error "not every macro has a connected clock pin"
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# SRAM LEAF BUFFERS
proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

# Nets below a clock net through tree buffers alone, so never past a clock gate.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} {
                lappend leaves $net
                break
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [[set output [$inst findITerm Y]] getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [lsort -unique $leaves]
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "leaf net [$net getName] has no driver"
}

# Each macro gets a leaf buffer of its own, fed from the input net of the register leaf nearest
# its clock pin, so that it sits at the registers' level of the tree. The buffer is a size
# larger than the tree's, because a macro clock pin is as heavy as some forty register clock pins
# and the channel beside the pins has no rows. It is put just outside the macro's halo, facing
# the pin, and legalized with the repair below.
set sram_buffers {}
foreach {pin root} $sram_clocks {
    lassign [center_of [$pin getBBox]] pin_x pin_y
    set best ""
    foreach leaf [leaf_nets $root] {
        lassign [center_of [[leaf_driver $leaf] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf below [$root getName] for [[$pin getInst] getName]"
    }
    set model [leaf_driver $best]
    set macro [$pin getInst]
    set name "[$macro getName].clock_leaf"
    set master [[ord::get_db] findMaster $clock_macro_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "$name.clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set outline [$macro getBBox]
    set offset [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    set x [expr {abs($pin_x - [$outline xMin]) < abs($pin_x - [$outline xMax])
        ? [$outline xMin] - $offset - [$master getWidth] : [$outline xMax] + $offset}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $name [$model getName] [ord::dbu_to_microns $best_distance]
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Sourced again so that the port budgets count from the registers' mean clock arrival.
read_constraints
estimate_parasitics -placement
report_clock_tree 4_cts.tree
write_figures 4_cts.tree [concat [clock_figures] [slack_figures]]

# REPAIR
# The test controls are free for electrical repair, since case analysis would hide their nets
# from it and leave them unbuffered.
free_test_controls
repair_design
hold_test_controls

# SLVT is freed for setup alone, because hold buffers want slow cells and the share of SLVT is
# capped. Legalization moves the new buffers by up to some tens of microns, so a second, short
# round follows it.
foreach round {1 2} {
    unset_dont_use $restricted
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    set_dont_use $restricted
    repair_hold $hold_margin
    detailed_placement -max_displacement [list $legalize_reach $legalize_reach]
    estimate_parasitics -placement
}
check_placement -verbose

# REPORTS
report_clock_tree 4_cts
set report [open $out/reports/4_cts.sram_leaves.txt w]
foreach {name model distance} $sram_buffers {
    puts $report [format "%s shares the input of %s, %.1f um away" $name $model $distance]
}
close $report
write_figures 4_cts [concat [clock_figures] [slack_figures] [cell_figures]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/4_cts.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/4_cts.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_cts.electrical.txt

save_stage 4_cts
