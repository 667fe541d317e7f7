source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/$::env(DESIGN)/cts.tcl
source flow/$::env(DESIGN)/eco.tcl

# INPUTS
# Another database and moves report can be given for the self-test.
set eco_db [expr {[info exists ::env(CHECK_ECO_DB)] ? $::env(CHECK_ECO_DB) : "$out/5_eco.odb"}]
set moves_report [expr {[info exists ::env(CHECK_ECO_MOVES)] ? $::env(CHECK_ECO_MOVES) : "$out/reports/5_eco.moves.txt"}]
if {![file exists $moves_report]} {
    error "no moves report at $moves_report"
}
read_corner_libraries
read_db $eco_db
set block [ord::get_db_block]
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer

source flow/lib/expect.tcl

# MOVES REPORT
set report [open $moves_report]
set lines [split [string trim [read $report]] \n]
close $report
set lines [lsearch -all -inline -not -exact $lines ""]
set unread {}
set misplaced {}
set received {}
set left 0
foreach line $lines {
    if {![regexp {^(\S+) [0-9.]+ um from (\S+), (.*)$} $line -> name origin outcome]} {
        lappend unread $line
        continue
    }
    if {[regexp {^moved to (\S+) at [0-9.]+ um} $outcome -> target]} {
        set expected $target
        dict lappend received $target $name
    } elseif {[string match "left: *" $outcome]} {
        set expected $origin
        incr left
    } else {
        lappend unread $line
        continue
    }
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend misplaced $name
    }
}
puts "moves_report $moves_report: [llength $lines] lines, [dict size $received] receiving leaves, $left left"
expect {[llength $unread] == 0} "every line of the moves report read; unread: [lrange $unread 0 2]"
expect {[llength $misplaced] == 0} \
    "every register in the moves report on the leaf that the report names; elsewhere: [lrange $misplaced 0 4]"

# RECEIVING LEAVES
# Every sink of the leaf counts, those that were there before the moves too.
if {[dict size $received]} {
    estimate_parasitics -placement
}
dict for {name registers} $received {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        expect 0 "$name, named in the moves report, is in the database"
        continue
    }
    set sinks 0
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set took "$name ([llength $registers] moved onto it)"
    expect {$sinks <= $eco_leaf_fanout} "$took: $sinks sinks, limit $eco_leaf_fanout"
    expect {$worst <= $eco_leaf_slew} [format "%s: %.1f ps at SS on placement parasitics (%s), limit %.1f ps" \
        $took $worst $worst_pin $eco_leaf_slew]
}

end_checks
