source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/quercus_utx_l8/cts.tcl
source flow/quercus_utx_l8_eco1/eco.tcl
source flow/quercus_utx_l8_eco1/procs.tcl
read_corner_libraries
read_db $out/eco_2_place.odb
set block [ord::get_db_block]
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_rows
set removed {}

# START CELLS
# Repair may change only the new cells and nets, so every start cell and net is left alone. Fill
# cells stay free, because a new cell takes their sites.
set start_cells {}
foreach inst [$block getInsts] {
    if {[is_new $inst] || [is_fill $inst]} {
        continue
    }
    # A start cell that loads a new net, such as the flop after a new one in its scan chain,
    # stays free so that the net can be buffered.
    set loads_new_net 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match "*$eco_prefix*" [[$iterm getNet] getName]]} {
            set loads_new_net 1
        }
    }
    if {!$loads_new_net} {
        $inst setDoNotTouch 1
        lappend start_cells $inst
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![string match "*$eco_prefix*" [$net getName]]} {
        $net setDoNotTouch 1
        lappend start_nets $net
    }
}

proc new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_new $inst] && ![is_fill $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# A cell that repair adds takes the prefix and goes to the free site nearest to where repair put it.
set buffer_serial 0
proc place_added {before kind} {
    global eco_prefix buffer_serial
    set removed {}
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before $inst]} {
            $inst rename "u_utx.$eco_prefix${kind}_[incr buffer_serial]"
            lappend removed {*}[place_in_fill $inst [centre $inst]]
            lappend added $inst
        }
    }
    list $added $removed
}

proc instance_set {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found $inst 1
    }
    return $found
}

# MASK TREES
# One buffer for each slice and rail drives the slice's eight XNOR gates of that rail, so that
# repair_design buffers only the trunk along the slices.
set slice_buffers {}
foreach bit {0 1 2 3} {
    set flop [find_register "u_utx.dac_invert\[$bit\]"]
    set mask [pin_net $flop QN]
    set loads [dict create]
    foreach iterm [$mask getITerms] {
        if {[regexp {g_slice\\\[(\d)\\\]} [[$iterm getInst] getName] -> slice]} {
            dict lappend loads $slice $iterm
        }
    }
    dict for {slice pins} $loads {
        set scope [escaped_name "u_utx.g_slice\[$slice\].u_slice.u_formatter"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_mask_buffer] \
            "$scope.${eco_prefix}mask_$bit"]
        set branch [odb::dbNet_create $block "$scope.${eco_prefix}mask_${bit}_out"]
        [$buffer findITerm A] connect $mask
        [$buffer findITerm Y] connect $branch
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $branch
        }
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [centre [$iterm getInst]] cx cy
            incr x $cx
            incr y $cy
        }
        lappend removed {*}[place_in_fill $buffer [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]]
        lappend slice_buffers $buffer
    }
}
estimate_parasitics -placement

set restricted [restricted_cells]
set_dont_use $dont_use
set_dont_use $restricted
set before [instance_set]

set masters [dict create]
foreach inst [new_cells] {
    dict set masters $inst [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The new cells stand in fill sites cut to their width. One that repair_design made wider goes
# to the nearest fill that takes its new width, and fill cells close its old site: an INVx1 of
# the decode, sized to INVx2 in place, overlapped a hold buffer of the derivative's layout of
# commit 988646b (DPL-0033).
proc fill_interval {index s0 s1} {
    global rows fills blocked eco_fill_cells eco_prefix fill_serial
    lassign [lindex $rows $index] low high origin segments orient site
    set block [ord::get_db_block]
    while {$s0 < $s1} {
        foreach cell $eco_fill_cells {
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
            if {[$master getWidth] <= $s1 - $s0} {
                break
            }
        }
        set fill [odb::dbInst_create $block $master "${eco_prefix}fill_[incr fill_serial]"]
        $fill setOrient $orient
        $fill setLocation $s0 $low
        $fill setPlacementStatus PLACED
        lappend fills($index) [list $s0 [expr {$s0 + [$master getWidth]}] $fill]
        incr s0 [$master getWidth]
    }
    set fills($index) [lsort -integer -index 0 $fills($index)]
}

set refitted {}
dict for {inst site} $masters {
    lassign $site width x y
    if {[[$inst getMaster] getWidth] == $width} {
        continue
    }
    set index $row_of($y)
    set blocked($index) [lsearch -all -inline -not -index 2 -exact $blocked($index) $inst]
    lappend removed {*}[place_in_fill $inst [list [expr {$x + $width / 2}] $y]]
    fill_interval $index $x [expr {$x + $width}]
    lappend refitted [$inst getName]
}
lassign [place_added $before buffer] design_buffers removed_now
lappend removed {*}$removed_now
estimate_parasitics -placement

# HOLD
# Paths that start or end at a new flop or pass through a new gate, scan links included. Each
# endpoint under the margin at SS or FF gets a delay buffer ahead of it, as in the derivative's ECO
# stage, because repair_timing would also work on the start cells.
foreach inst $start_cells {
    $inst setDoNotTouch 0
}
foreach net $start_nets {
    $net setDoNotTouch 0
}

proc new_pins {} {
    set flops {}
    set gates {}
    foreach inst [new_cells] {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend flops [get_cells [$inst getName]]
        } else {
            lappend gates [get_pins [$inst getName]/Y]
        }
    }
    list $flops $gates
}

free_test_controls
set hold_buffers {}
set serial 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    lassign [new_pins] flops gates
    set ends [dict create]
    foreach selection [list [list -from $flops] [list -to $flops] [list -through $gates]] {
        foreach path_end [find_timing_paths {*}$selection -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            set pin [get_property $path_end endpoint]
            dict set ends [get_full_name $pin] [list $pin [get_property $path_end slack]]
        }
    }
    if {![dict size $ends]} {
        break
    }
    set before [instance_set]
    dict for {name entry} $ends {
        lassign $entry pin slack
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set buffer "${eco_prefix}hold_[incr serial]"
        insert_buffer -buffer_cell $eco_hold_cell -net [$net getName] -load_pins [list $pin] \
            -location [lmap v [centre $inst] {ord::dbu_to_microns $v}] \
            -buffer_name $buffer -net_name "u_utx.$buffer.net"
        lappend hold_buffers [format "round %d: %s at %s" $round $name $slack]
    }
    lassign [place_added $before hold] added removed_now
    lappend removed {*}$removed_now
    estimate_parasitics -placement
}
hold_test_controls
if {$round > $eco_hold_rounds} {
    error "hold on the new paths is not met after $eco_hold_rounds rounds"
}

# REPORTS
lassign [new_pins] flops gates
set paths $out/reports/eco_3_repair.paths.txt
file delete $paths
free_test_controls
foreach corner $corners {
    foreach {side label} {max setup min hold} {
        foreach selection [list [list -from $flops] [list -to $flops] [list -through $gates]] {
            set report [open $paths a]
            puts $report "\n$label at [string toupper $corner], paths [lindex $selection 0] the new cells"
            close $report
            report_checks {*}$selection -path_delay $side -scenes $corner -format end \
                -group_path_count 5 -digits 1 >> $paths
        }
    }
}
hold_test_controls
report_checks -through $gates -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $out/reports/eco_3_repair.setup_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_3_repair.electrical.txt

set report [open $out/reports/eco_3_repair.txt w]
puts $report "slice_buffers [llength $slice_buffers]"
puts $report "design_buffers [llength $design_buffers]"
puts $report "hold_buffers [llength $hold_buffers]"
puts $report "fill_removed [llength $removed]"
puts $report "cells_refitted [llength $refitted] [join $refitted]"
puts $report ""
puts $report [join $hold_buffers \n]
close $report

set report [open $out/reports/eco_3_repair.removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

check_placement -verbose
save_stage eco_3_repair
