source flow/lib/open.tcl
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$out/3_place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
read_libraries SS

source flow/lib/expect.tcl

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [find_macros]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        "$name inside the core"
    lassign [$inst getOrigin] x y
    expect {$x % $grid == 0 && $y % $grid == 0} "$name origin on the manufacturing grid"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
        expect {!$overlap} "[[lindex $macros $first] getName] clear of [[lindex $macros $second] getName]"
    }
}

# PLACEMENT
# check_placement errors out on an illegal cell, which is caught and counted here.
set legal [expr {![catch {check_placement -verbose} message]}]
expect {$legal} "check_placement [expr {$legal ? {clean} : $message}]"

# NAMES
# A cell that shares its name with a net makes the written netlist declare one name twice, and
# the sign-off's netlist reader, extraction and power stop on it (run route-l8).
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}
set shared {}
foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
        lappend shared [$inst getName]
    }
}
expect {[llength $shared] == 0} "[llength $shared] cells named as a net [lrange $shared 0 4]"

# SUPPLIES
set_parasitics
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
expect {[llength $floating] == 0} "[llength $floating] supply pins off their supply net [lrange $floating 0 4]"
foreach net {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    expect {[dict keys $layers] eq $supply_pin_layer} "$net block pins on [dict keys $layers], planned $supply_pin_layer"
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    expect {$connected} "check_power_grid $net [expr {$connected ? {clean} : $message}]"
}

end_checks
