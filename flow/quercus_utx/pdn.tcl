# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M8 and M9 belong to the supply alone, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays above M6 stand closer than the deck allows, so their cuts get a pitch
# of their own: V6 and V7 need 45 nm between 32 nm cuts, V8 57 nm between 40 nm cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps cross the macros' M4 supply rails and join the M6 straps of the core grid above.
set ramp_macro fakeram7_64x28
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not -exact $macros $ramp_macro] \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The ramp macro is 6 um tall, so only one M6 strap of each net of the core grid crosses it,
# and the sign-off drop analysis of a routed trial read 3.8% on VDD and 4.0% on VSS at this
# macro, against 1.3% at the worst cell. Its grid has M5 straps at half the pitch and M6 straps
# of its own at half the core's pitch, in phase with the core's. With those alone sign-off still
# read 3.50% on VSS (run signoff-ac0b9ab): the current climbed to M8 through a single M7 strap
# of each net, 2 to 4 um long at 0.4 ohm a square. The grid therefore carries its own stack up
# to the M9 supply straps that cross the macro: M7 pairs at half the core's M7 pitch, in phase
# with the core's pairs (the westmost 2.2 um clear of the pin edge), and two M8 pairs. With the
# macros' 2 mW each and nothing else drawing, the drop at the macro fell from 8.8 to 4.4 mV on
# VDD and from 10.9 to 3.0 mV on VSS in a drop analysis of the floorplan.
set ramp_inst [lindex [lsearch -all -inline -glob [lmap inst [find_macros] {
    expr {[[$inst getMaster] getName] eq $ramp_macro ? $inst : ""}}] ?*] 0]
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set ramp_bottom [ord::dbu_to_microns [[$ramp_inst getBBox] yMin]]
set ramp_m6_offset [expr {fmod($core_bottom + 0.513 - $ramp_bottom + 100 * 2.7, 2.7)}]
define_pdn_grid -name ramp -macro -cells $ramp_macro -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid ramp -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid ramp -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset $ramp_m6_offset
add_pdn_connect -grid ramp -layers {M4 M5}
add_pdn_connect -grid ramp -layers {M5 M6}
set ramp_left [ord::dbu_to_microns [[$ramp_inst getBBox] xMin]]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set ramp_m7_offset [expr {fmod($core_left + 2.0 - $ramp_left + 100 * 5.4, 5.4)}]
add_pdn_stripe -grid ramp -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset $ramp_m7_offset
add_pdn_connect -grid ramp -layers {M6 M7} -cut_pitch 0.078
add_pdn_stripe -grid ramp -layer M8 -width 1.2 -spacing 0.4 -pitch 3.2 -offset 1.0
add_pdn_connect -grid ramp -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid ramp -layers {M8 M9} -cut_pitch 0.114

pdngen
