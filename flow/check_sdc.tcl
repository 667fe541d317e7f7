source flow/lib/open.tcl
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$out/3_place.odb"}]
set mode $::env(CHECK_MODE)
set sdc [dict get $modes $mode]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
read_db $placed_db
read_libraries SS

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode
# every gated register would count as unconstrained. The clock gates' SE pins are left open in
# this session alone, and the gates then pass the clock as in silicon. The open pins themselves
# are no finding.
set opened {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        dict set opened [string map {\\ {}} "[$inst getName]/SE"] 1
    }
}

# A warning while reading, such as a name that matches nothing, fails the check.
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
set warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $text]

# So does an endpoint that no constraint reaches, or a port without a delay unless every path
# from it is bounded by set_max_delay.
proc bounded_alone {port} {
    set path_ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000]
    if {[llength $path_ends] == 0} {
        return 0
    }
    foreach path_end $path_ends {
        if {![$path_end is_path_delay]} {
            return 0
        }
    }
    return 1
}

set problems {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $problem 0]
    set objects {}
    foreach object [lrange $problem 1 end] {
        set name [string map {\\ {}} $object]
        if {[dict exists $opened $name]} {
            continue
        }
        if {[string match *set_input_delay* $message] && [bounded_alone $name]} {
            puts "$name is timed by set_max_delay alone"
            continue
        }
        lappend objects $name
    }
    if {[llength $objects] > 0} {
        lappend problems $message
        puts "FAIL  $message ([llength $objects] left) [lrange $objects 0 9]"
    }
}
foreach warning $warnings {
    puts "FAIL  $warning"
}
puts "$mode ($sdc): [llength $warnings] warnings, [llength $problems] check_setup problems"
if {[llength $warnings] > 0 || [llength $problems] > 0} {
    exit 1
}
