source flow/lib/open.tcl
set damage $::env(DAMAGE)
set copy $out/selftest/$damage

# A settings override and the damaged constraints need no database.
proc write_text {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

switch $damage {
    settings {
        write_text $copy.tcl "set core_utilization 0.60\n"
        exit
    }
    sdc_unmatched {
        write_text $copy.sdc "[read_text $func_sdc]set_input_delay 0 -clock clk_core \[get_ports fec_payload*\]\n"
        exit
    }
    sdc_unconstrained {
        set lines {}
        foreach line [split [read_text $func_sdc] \n] {
            if {![string match {set_output_delay*dac_*} $line]} {
                lappend lines $line
            }
        }
        write_text $copy.sdc [join $lines \n]
        exit
    }
    utilization {
        # The floorplan's core 1.5% wider, which puts the utilization near 53.1%
        read_db $out/2_floorplan.odb
        set core [[ord::get_db_block] getCoreArea]
        set wider [expr {[$core xMax] + round(0.015 * ([$core xMax] - [$core xMin]))}]
        [ord::get_db_block] setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $wider [$core yMax]]
        write_db $copy.odb
        exit
    }
}

read_db $out/3_place.odb
set block [ord::get_db_block]

proc macro_under {wrapper} {
    foreach inst [find_macros] {
        if {$wrapper in [split [$inst getName] ./]} {
            return $inst
        }
    }
    error "no macro under $wrapper"
}

switch $damage {
    macro_flip {
        # u_fifo0 turned to R0, so its pins face away from the channel
        set fifo0 [macro_under u_fifo0]
        $fifo0 setPlacementStatus PLACED
        $fifo0 setOrient R0
        $fifo0 setPlacementStatus FIRM
    }
    pin_side {
        # fec_data[0] moved to the south edge
        set die [$block getDieArea]
        place_pin -pin_name {fec_data[0]} -layer M5 -location [list 120.0 [ord::dbu_to_microns [$die yMin]]] \
            -pin_size {0.024 0.5} -force_to_die_boundary
    }
    macro_overlap {
        # u_pattern_y moved onto u_fifo1
        set pattern_y [macro_under u_pattern_y]
        set box [[macro_under u_fifo1] getBBox]
        $pattern_y setPlacementStatus PLACED
        $pattern_y setLocation [expr {[$box xMin] + 2000}] [$box yMin]
        $pattern_y setPlacementStatus FIRM
    }
    supply_open {
        # One tap cell's VDD pin taken off its net
        foreach inst [$block getInsts] {
            if {[string match TAPCELL* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
    }
    channel {
        # The channel's soft blockage removed
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} {
                odb::dbBlockage_destroy $blockage
            }
        }
    }
    chain_end {
        # The configuration chain rewired to end on the first stage of a synchronizer: the first
        # capture flop of u_core_to_cfg leaves its place and goes after the chain's last flop.
        foreach inst [$block getInsts] {
            if {[string match {*u_cdc.u_core_to_cfg.capture*} [string map {\\ {}} [$inst getName]]]} {
                set first $inst
                break
            }
        }
        set into_first [[$first findITerm SI] getNet]
        set out_of_first [[$first findITerm QN] getNet]
        set next {}
        foreach iterm [$out_of_first getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        set port [$block findBTerm {scan_out[15]}]
        set out_of_last [$port getNet]
        $next disconnect
        $next connect $into_first
        [$first findITerm SI] disconnect
        $port disconnect
        set last_driver {}
        foreach iterm [$out_of_last getITerms] {
            if {[$iterm isOutputSignal]} {
                set last_driver [$iterm getInst]
            }
        }
        # A port buffer in between is passed by following its input back to the last flop.
        if {[string match BUF* [[$last_driver getMaster] getName]]} {
            set out_of_last [[$last_driver findITerm A] getNet]
            [$last_driver findITerm A] disconnect
            [$last_driver findITerm A] connect $out_of_first
            $port connect [[$last_driver findITerm Y] getNet]
        } else {
            $port connect $out_of_first
        }
        [$first findITerm SI] connect $out_of_last
    }
    slice_column {
        # Slice 0's column moved east by its own width, off its pins and its registers
        set columns [odb::dbStringProperty_find $block slice_columns]
        set moved {}
        foreach {slice x_min y_min x_max y_max} [$columns getValue] {
            if {$slice == 0} {
                set width [expr {$x_max - $x_min}]
                lassign [list [expr {$x_min + $width}] [expr {$x_max + $width}]] x_min x_max
            }
            lappend moved $slice $x_min $y_min $x_max $y_max
        }
        $columns setValue $moved
    }
    default {
        error "unknown damage $damage"
    }
}
write_db $copy.odb
