# CLOCK TREE
# One low-Vt buffer size throughout gave the least spread of arrivals among the sizes and
# clustering limits that were tried, and keeps the insertion short, so that less of it is left
# to the 5% derate.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_macro_buffer BUFx16f_ASAP7_75t_L
set clock_buffers [list $clock_buffer]
set clock_wire_layer M5                     ;# 19 ohm/um against the kit's 51 for clock wires
set clock_tree_options {}

# REPAIR MARGINS
# Extraction after routing found slews up to a third over those on the global routes.
set slew_margin 30                          ;# %
set cap_margin 20                           ;# %
set setup_margin 10                         ;# ps
set hold_margin 15                          ;# ps, for the difference to extracted parasitics

# PORT REGISTERS
# Sign-off holds port registers within 5% of the period of the mean arrival (47 ps); the tree
# step brings them within 25 ps at SS on placement parasitics, leaving the rest for routing.
set port_window 25                          ;# ps
set port_delay_cell BUFx2_ASAP7_75t_L
set port_rounds 6
set port_leaf_fanout 32                     ;# sinks on a leaf net that takes a late port register

# The reset synchronizers take the asynchronous reset ports, which have no port budget, so they
# stay on their own leaves. Moved to an earlier leaf 114 um away, the core reset synchronizer's
# clock pins missed the clock slew limit (run signoff-l8b-a89ddde).
set port_exempt {*u_core_reset.stage* *u_cfg_reset.stage*}
