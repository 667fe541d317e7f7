read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# CHAIN LISTING
set chains [dict create]
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        error "unparsed chain listing line: $line"
    }
    dict lappend chains $chain $name
}
close $file

proc listed_flop {chain fraction} {
    global block chains
    set order [dict get $chains $chain]
    set name [lindex $order [expr {int([llength $order] * $fraction)}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "listed flop $name is not in the database"
    }
    return $inst
}

# DAMAGE
# A selftest breaks a copy of the netlist, never the database on disk.
switch $::env(SCAN_DAMAGE) {
    none {}
    swap {
        set first [[listed_flop 2 0.3] findITerm SI]
        set second [[listed_flop 9 0.7] findITerm SI]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
    }
    cut {
        set pin [[listed_flop 15 0.5] findITerm SI]
        $pin disconnect
        puts "cut SI of [[$pin getInst] getName]"
    }
    default {
        error "unknown damage $::env(SCAN_DAMAGE)"
    }
}

# SCAN FLOP COUNT
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set file [open $::env(SCAN_NETLIST).flops w]
puts $file $scan_flops
close $file

write_verilog $::env(SCAN_NETLIST)
