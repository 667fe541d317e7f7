source flow/lib/open.tcl
source flow/lib/pins.tcl

# TARGETS
set slvt_limit 0.25

# Another database and settings can be given for the self-test.
set final_db [expr {[info exists ::env(CHECK_FINAL_DB)] ? $::env(CHECK_FINAL_DB) : "$out/6_final.odb"}]
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
read_db $final_db
set block [ord::get_db_block]

source flow/lib/expect.tcl

# SLVT SHARE
# Every standard cell counts, taps, fill and clock buffers too.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "slvt_cells %d of %d" $slvt $cells]
expect {$share <= $slvt_limit} [format "SLVT share %.2f%%, limit %.1f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# PIN ORDER
# Along each edge the pins must stand in the committed order: west to east on the long
# edges, north to south on the west edge.
source flow/$design/pin_order.tcl
foreach edge {north south west} {
    set previous ""
    set misplaced {}
    foreach name [expand_pins $pin_order($edge)] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend misplaced "$name (no port)"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set position [expr {$edge eq "west" ? -[$box yMin] : [$box xMin]}]
        if {$previous ne "" && $position <= $previous} {
            lappend misplaced $name
        }
        set previous $position
    }
    expect {[llength $misplaced] == 0} "$edge edge in the committed order; out of order: [lrange $misplaced 0 4]"
}

end_checks
