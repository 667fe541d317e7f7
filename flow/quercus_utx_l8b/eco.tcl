source flow/quercus_utx_l8/eco.tcl

# REPAIR ON EXTRACTED PARASITICS
# Each is planned in a session of its own on the extraction and made in another, because the
# detailed route after an extraction in the same session broke the wires of untouched nets
# (checkConnectivity break on some 700 nets in a trial on route-l8b's database).
set eco_setup_target 0                      ;# ps at SS
set eco_setup_margin 5                      ;# ps
set eco_hold_target 0                       ;# ps at SS and FF, both modes
set eco_hold_margin 3                       ;# ps
set eco_setup_rounds 4
