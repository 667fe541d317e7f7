# START
set eco_start build/quercus_utx_l8                ;# the derivative's build folder
set eco_start_db $eco_start/6_final.odb
set eco_start_chains $eco_start/reports/3_place.chains.txt
set eco_prefix eco1_                             ;# leaf names of every cell and net that the ECO adds

# CELLS
set eco_flop SDFHx1_ASAP7_75t_R
set eco_xnor XNOR2x1_ASAP7_75t_R
# The derivative's fill cells, widest first, in the flavour of the fill cell that a sliver is
# left of
set eco_fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# PLACEMENT
# A new cell goes to the free site nearest the centre of the pins it connects to. Sites under
# fill cells are free. A spot that leaves a sliver of a fill cell beside the new cell needs a new
# fill cell there, so it counts as this much farther away.
set eco_sliver_cost 2.0                           ;# um for each fill cell added
set eco_search_rows 12                            ;# rows above and below the target
set eco_wide_net 16                               ;# pins on a net that placement ignores

# CLOCK AND SCAN
set eco_leaf_fanout 32                            ;# sinks on the leaf that takes a new flop
set eco_core_chains 15                            ;# chains 0 to 14 hold core flops

# REPAIR
# The mask nets fan out to 64 inputs across the eight slice columns and are buffered by
# repair_design. Hold is mended on paths to and from the new cells with delay buffers at the
# endpoint, as in the derivative's ECO stage.
set eco_mask_buffer BUFx4_ASAP7_75t_R
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_rounds 6

# ROUTE
# Pins whose nets lose their wires before the first detailed route, because an earlier route
# stopped on them with DRT-1231.
set eco_route_free_pins {u_utx.g_slice[1].u_slice.products[54]$_DFF_P_/SI}
set eco_route_attempts 4                          ;# detailed routes, each after freeing pins without access
