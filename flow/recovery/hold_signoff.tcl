source flow/lib/open.tcl
source flow/recovery/endpoints.tcl

set corner $::env(RECOVERY_CORNER)
set mode $::env(RECOVERY_MODE)
source flow/recovery/signoff_session.tcl

# ENDPOINTS
set table [open $::env(RECOVERY_TABLE) w]
write_endpoints $table $corner hold
close $table
puts "worst hold slack at $corner in $mode mode: [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
