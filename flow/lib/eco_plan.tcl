source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/$::env(DESIGN)/eco.tcl
read_corner_libraries
read_db $out/5_eco.odb
set block [ord::get_db_block]
set_parasitics

# EXTRACTION
# The kit's technology LEF gives the cuts no resistance, so they take the values of the kit's RC
# settings, as the estimates of earlier stages do.
proc cut_resistances {} {
    global platform_dir
    set file [open $platform_dir/setRC.tcl]
    set cuts {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohms]} {
            dict set cuts $layer [expr {1000.0 * $kohms}]
        }
    }
    close $file
    if {![dict size $cuts]} {
        error "no cut resistance in $platform_dir/setRC.tcl"
    }
    return $cuts
}

proc figure {figures key} {
    if {![dict exists $figures $key]} {
        error "no figure $key"
    }
    dict get $figures $key
}

dict for {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco.plan.spef
foreach corner $corners {
    read_spef -corner $corner $out/5_eco.plan.spef
}
# The constraints follow the extraction, so that the port budgets count from the register nearest
# the mean arrival on it, as sign-off chooses on its own (recovery.tcl, read_constraints).
read_constraints none
set before [slack_figures]
write_figures 5_eco.extracted_before $before

# PLAN
# Each move is made here on the extraction, so that the next round sees it, and written in its
# order to the plan. The resizer refuses to work on read parasitics (EST-0104).
set plan {}

# Only the cells that power recovery made smaller grow again, back to the master that they had.
if {[figure $before setup_wns_ss_ps] < $eco_setup_target} {
    set restored {}
    for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
        set shrunk {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [[sta::sta_to_db_pin $pin] getInst]
                set original [odb::dbStringProperty_find $inst recovered_from]
                if {$original ne "NULL" && ![dict exists $restored $inst]} {
                    dict set shrunk $inst [$original getValue]
                }
            }
        }
        if {![dict size $shrunk]} {
            break
        }
        dict for {inst master} $shrunk {
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict set restored $inst 1
            lappend plan [list restore [$inst getName] $master]
        }
    }
}

# Cells on paths still below the margin take their LVT twin, which has the same outline and pins,
# so the swap needs no new routes. Recovery left such a path untouched on revision B's layout
# (setup -4.1 ps at SS from u_utx.acc_write to the enable of a coefficient clock gate, through RVT
# cells that no stage had made smaller). Clock-tree cells and clock gates keep their masters.
proc lvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin] || [string match ICG* $name]} {
        return ""
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

if {[figure [slack_figures] setup_wns_ss_ps] < $eco_setup_target} {
    set swapped {}
    for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
        set found {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {![dict exists $swapped $inst] && [set master [lvt_twin $inst]] ne ""} {
                    dict set found $inst $master
                }
            }
        }
        if {![dict size $found]} {
            break
        }
        dict for {inst master} $found {
            $inst swapMaster $master
            dict set swapped $inst 1
            lappend plan [list flavour [$inst getName] [$master getName]]
        }
    }
}

# A delay buffer ahead of each endpoint below the margin, in both modes.
set hold_miss 0
foreach key {hold_wns_ss_ps hold_wns_ff_ps scan_hold_wns_ss_ps scan_hold_wns_ff_ps} {
    if {[figure $before $key] < $eco_hold_target} {
        set hold_miss 1
    }
}
if {$hold_miss} {
    free_test_controls
    set cell [[ord::get_db] findMaster $eco_hold_cell]
    set serial 0
    for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $eco_hold_margin] {
            set pin [get_property $path_end endpoint]
            if {![$pin is_top_level_port]} {
                dict set ends [get_full_name $pin] [list $pin [get_property $path_end slack]]
            }
        }
        if {![dict size $ends]} {
            break
        }
        dict for {name entry} $ends {
            lassign $entry pin slack
            set iterm [sta::sta_to_db_pin $pin]
            set buffer [odb::dbInst_create $block $cell "eco_extracted_hold_[incr serial]"]
            set output [odb::dbNet_create $block "[$buffer getName].net"]
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lappend plan [list hold [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slack]]
        }
    }
    hold_test_controls
}

set file [open $out/reports/5_eco.plan.txt w]
puts $file [join $plan \n]
close $file
write_figures 5_eco.planned [slack_figures]
