source flow/lib/open.tcl

# HOLD BUFFERS BY DATABASE
# Each stage is read into a database of its own, so that one session reads all four.
set table [open $::env(RECOVERY_TABLE) w]
foreach stage {3_place 4_cts 5_global 6_final} {
    set file $out/$stage.odb
    if {![file readable $file]} {
        error "cannot read $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set micron [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        puts $table [join [list $stage [$inst getName] [$master getName] [format %.5f $area]] \t]
        incr count
    }
    puts "$stage: $count hold buffers"
    odb::dbDatabase_destroy $db
}
close $table
