source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/recovery/endpoints.tcl

set stage $::env(RECOVERY_STAGE)
set database $out/$stage.odb
if {![file readable $database]} {
    error "cannot read $database"
}

read_corner_libraries
read_db $database

# UNREPAIRED
# With RECOVERY_UNREPAIRED set, every hold buffer is taken out again and its loads return to its
# input net, which gives the slack that the repair started from. The database is not saved.
set unrepaired [expr {[info exists ::env(RECOVERY_UNREPAIRED)] && $::env(RECOVERY_UNREPAIRED)}]
if {$unrepaired} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr count
    }
    puts "$count hold buffers taken out"
}

read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
estimate_stage_parasitics $stage $database

# The repair saw the scan inputs and the functional inputs at once, with the test controls free.
free_test_controls

# HOLD BUFFERS
if {!$unrepaired} {
    set table [open $::env(RECOVERY_BUFFERS) w]
    set count 0
    foreach cell [get_cells hold*] {
        set name [get_full_name $cell]
        if {![regexp {^hold\d+$} $name]} {
            continue
        }
        set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
        puts $table [join [list $name [get_property $cell ref_name] [join [lmap pin $ends {get_full_name $pin}] " "]] \t]
        incr count
    }
    close $table
    if {!$count} {
        error "no hold buffers in $database"
    }
    puts "$count hold buffers"
}

# ENDPOINTS
set table [open $::env(RECOVERY_TABLE) w]
foreach corner $corners {
    write_endpoints $table $corner hold $corner
    puts "worst hold slack at $corner: [format %.2f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]] ps"
}
close $table
