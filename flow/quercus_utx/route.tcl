# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router, for pin access and the router's
# own detours. M2 serves the cell pins and loses most.
set route_layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set global_route_start 4_cts                ;# database that global routing starts from
set route_start 5_global                    ;# database that detailed routing starts from

# Detailed routing starts only when the global routes leave timing within these figures, since
# repair after detailed routing costs another full route.
set route_setup_floor -20                  ;# ps at SS
set route_hold_floor 0                     ;# ps at SS and FF

# DETAILED ROUTE
set route_iterations 64

# FILL
# Every flavour of the placement needs its own fill, because the rows keep the implant of the
# cells beside the gaps.
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
