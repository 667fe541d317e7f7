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
read_constraints
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
estimate_stage_parasitics $stage $database

# ENDPOINTS
# Setup is repaired and recovered at SS with the test controls held at 0 by the constraints, so
# the scan data inputs are not timed here.
set table [open $::env(RECOVERY_TABLE) w]
write_endpoints $table ss setup ss
close $table
puts "worst setup slack at ss: [format %.2f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]] ps"
