proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

# Every endpoint up to the dump limit, with the start of its worst path. The limit lies far above
# the class limit, so that each endpoint that is close at one run finds its slack at the other.
proc write_endpoints {table label check {scene ""}} {
    set side [dict get {hold min setup max} $check]
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set ends [find_timing_paths -path_delay $side {*}$scenes -endpoint_path_count 1 \
        -group_path_count 10000000 -slack_max $::env(RECOVERY_DUMP_LIMIT)]
    if {![llength $ends]} {
        error "no $check paths at $label"
    }
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set startpoint [get_property $end startpoint]
        puts $table [join [list $label [format %.3f [get_property $end slack]] \
            [get_full_name $endpoint] [pin_cell $endpoint] [get_full_name $startpoint] [pin_cell $startpoint]] \t]
    }
    puts "$label: [llength $ends] endpoints"
}

# Parasitics as the stage's own session estimated them before it saved
proc estimate_stage_parasitics {stage database} {
    switch $stage {
        4_cts - 4_recover {
            estimate_parasitics -placement
        }
        5_global - 5_recover {
            if {![grt::have_routes]} {
                error "$database holds no global routes"
            }
            estimate_parasitics -global_routing
        }
        default {
            error "no parasitics estimate known for stage $stage"
        }
    }
}
