source flow/lib/open.tcl

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set database $out/6_final.odb
if {![file readable $database]} {
    error "cannot read $database"
}
read_db $database

# CELL KINDS
# A buffer or inverter belongs to the clock network when a pin of it is on a clock net, so that the
# tree's dummy loads, whose outputs are open, count with it. The resizer's hold buffers are named
# hold<n>, and the ECO's own carry its prefix.
set table [open $::env(RECOVERY_TABLE) w]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        set kind filler
    } elseif {[string match ICG* $cell]} {
        set kind clock
    } elseif {[regexp {^(BUF|INV)} $cell] && [on_clock_net $inst]} {
        set kind clock
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        set kind register
    } elseif {[regexp {^hold\d+$|\.eco\d+_hold_\d+$} $name]} {
        set kind hold
    } else {
        set kind logic
    }
    dict incr counts $kind
    puts $table "$name\t$kind"
}
close $table
dict for {kind count} $counts {
    puts "$kind $count"
}
