source flow/quercus_utx_l8/route.tcl

# POWER RECOVERY
set global_route_start 4_recover
set route_start 5_recover
