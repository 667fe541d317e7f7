source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(FLOW_BUILD)
file mkdir $out/reports
set_thread_count 4

proc read_libraries {corner} {
    global place_flavours macros lib_dir platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach library [liberty_files $corner $place_flavours] {
        read_liberty $library
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

proc read_physical {} {
    global tech_lef place_flavours macros lef_dir
    read_lef $tech_lef
    foreach lef [cell_lefs $place_flavours] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
}

# The kit's correlated RC, plus the extraction rules' M8 and M9 resistance, which the kit leaves
# at zero and which stops the drop analysis with PSM-0021.
proc set_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Cells that placement and repair add come without supply connections, so every stage connects
# them before it saves.
proc save_stage {name} {
    global out
    global_connect
    write_db $out/$name.odb.tmp
    file rename -force $out/$name.odb.tmp $out/$name.odb
}
