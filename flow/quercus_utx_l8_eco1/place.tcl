source flow/lib/open.tcl
source flow/quercus_utx_l8_eco1/eco.tcl
source flow/quercus_utx_l8_eco1/procs.tcl
read_db $out/eco_1_splice.odb
set block [ord::get_db_block]

# NEW CELLS
# Every start cell keeps its place. The new cells go one at a time, each to the free site nearest
# the centre of its placed neighbours. The cell with the largest share of its neighbours placed
# goes first, so that the XNOR gates settle beside their DAC registers before the mask registers
# take the middle of all 64 of theirs.
read_rows
set unplaced {}
foreach inst [$block getInsts] {
    if {[is_new $inst] && ![$inst isPlaced]} {
        lappend unplaced $inst
    }
}

proc placed_share {inst} {
    set placed 0
    set total 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > $::eco_wide_net} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                incr total
                incr placed [[$other getInst] isPlaced]
            }
        }
    }
    expr {$total ? double($placed) / $total : 0.0}
}

set removed {}
set placed {}
while {[llength $unplaced]} {
    set best ""
    foreach inst $unplaced {
        set share [placed_share $inst]
        if {$best eq "" || $share > [lindex $best 0]} {
            set best [list $share $inst]
        }
    }
    lassign $best share inst
    if {$share == 0} {
        error "[$inst getName] has no placed neighbour"
    }
    lappend removed {*}[place_in_fill $inst [connection_centre $inst]]
    lappend placed $inst
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
}

# CLOCK
# Each new flop takes the nearest leaf of the clock tree that no clock gate feeds and that stays
# within the fanout limit with it.
proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

set clock_leaves {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            incr sinks
        } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            # The tree builder's dummy loads are buffers with no output net
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    if {$sinks && [net_driver $net] ne ""} {
        lappend clock_leaves $net
    }
}

set new_flops {}
foreach inst $placed {
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend new_flops $inst
    }
}

set touched {}
set clocking {}
foreach flop $new_flops {
    set best ""
    foreach leaf $clock_leaves {
        set sinks [llength [lsearch -all [lmap iterm [$leaf getITerms] {$iterm isInputSignal}] 1]]
        if {$sinks >= $eco_leaf_fanout} {
            continue
        }
        set d [distance [centre $flop] [centre [net_driver $leaf]]]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $leaf $sinks]
        }
    }
    if {$best eq ""} {
        error "no clock leaf can take [$flop getName]"
    }
    lassign $best d leaf sinks
    [$flop findITerm CLK] connect $leaf
    lappend touched $leaf
    lappend clocking [format "%s on %s, %.1f um from its driver, %d sinks before" \
        [$flop getName] [$leaf getName] $d $sinks]
}

# SCAN
# Each new flop joins the core chain (0 to 14) of the nearest flop that is not the last of its
# chain, right after it, and takes its scan enable.
set chains [dict create]
set file [open $eco_start_chains]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        error "unparsed chain listing line: $line"
    }
    dict lappend chains $chain $name
}
close $file

set stitching {}
foreach flop $new_flops {
    set best ""
    dict for {chain order} $chains {
        if {$chain >= $eco_core_chains} {
            continue
        }
        foreach name [lrange $order 0 end-1] {
            set d [distance [centre $flop] [centre [$block findInst $name]]]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $chain $name]
            }
        }
    }
    lassign $best d chain name
    set order [dict get $chains $chain]
    set position [lsearch -exact $order $name]
    set before [$block findInst $name]
    set after [$block findInst [lindex $order [expr {$position + 1}]]]
    # Hold buffers may stand on the link, and stay ahead of the new flop
    set link [pin_net $after SI]
    set source $link
    while {[set driver [net_driver $source]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set source [pin_net $driver A]
    }
    if {$driver ne $before} {
        error "the listing puts [$after getName] after $name, the netlist does not"
    }
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [pin_net $before SE]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [pin_net $flop QN]
    dict set chains $chain [linsert $order [expr {$position + 1}] [$flop getName]]
    lappend touched $link
    lappend stitching [format "%s in chain %d after %s, %.1f um" [$flop getName] $chain $name $d]
}

# The listing counts positions from 1, as the derivative's does
set listing [open $out/reports/3_place.chains.txt w]
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    set position 1
    foreach name $order {
        puts $listing "$chain $position $name"
        incr position
    }
}
close $listing

# REPORTS
set report [open $out/reports/eco_2_place.txt w]
puts $report "cells_placed [llength $placed]"
puts $report "fill_removed [llength $removed]"
set added_fill 0
foreach inst [$block getInsts] {
    if {[is_new $inst] && [is_fill $inst]} {
        incr added_fill
    }
}
puts $report "fill_added $added_fill"
puts $report ""
puts $report [join $clocking \n]
puts $report ""
puts $report [join $stitching \n]
puts $report ""
foreach inst $placed {
    lassign [centre $inst] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

set report [open $out/reports/eco_2_place.removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

set report [open $out/reports/eco_2_place.touched.txt w]
foreach net [lsort -unique $touched] {
    puts $report [$net getName]
}
close $report

check_placement -verbose
save_stage eco_2_place
