read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set dump [open $::env(UNIT_DUMP) w]

# DIE
set die [$block getDieArea]
puts $dump [join [list die die [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
    [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]] \t]

# INSTANCES
# A cell row ends with the ids of its signal nets, from which the unit of a cell without a
# hierarchical name is found. Fill, tap and decap cells carry no logic and are listed alone.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
        set kind physical
    } else {
        set kind cell
    }
    set row [list $kind [$inst getName] [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    if {$kind eq "cell"} {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getId]
            }
        }
        lappend row [join $nets ,]
    }
    puts $dump [join $row \t]
}
close $dump
