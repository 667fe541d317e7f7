source flow/quercus_utx_l8/eco.tcl

# REPAIR ON EXTRACTED PARASITICS
set repair_after_extraction 1
set eco_setup_target 0                      ;# ps at SS
set eco_setup_margin 5                      ;# ps
set eco_hold_target 0                       ;# ps at SS and FF, both modes
set eco_hold_margin 3                       ;# ps
set eco_route_attempts 4                    ;# detailed routes, each after freeing pins without access
set eco_setup_rounds 4
