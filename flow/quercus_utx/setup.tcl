set design quercus_utx
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}

# MODES
set modes {
    func flow/constraints/quercus_utx_func.sdc
    shift flow/constraints/quercus_utx_shift.sdc
}
set func_sdc [dict get $modes func]

# SYNTHESIS
set clock_period 941                        ;# clk_core in ps
set synth_flavours {R L}
set keep_modules {utx_sync utx_reset_sync}
set slice_modules {utx_lane_slice}
# ABC times the logic alone, from a register output to the next register input, and knows no
# wires. Its target is the period less the setup uncertainty, the scan flop's clock-to-Q and
# setup at SS, the buffers and wires that placement adds to a path across the spine, and the
# margin that the clock tree will use.
set logic_delay_target [expr {$clock_period - 28 - 100 - 45 - 70 - 50}]

# FLOORPLAN
set core_utilization 0.54
set die_aspect 4.0
set core_margin 1.08
set macro_halo 2.0
set channel_width 15.0
set row_min_width 14.0
set tap_distance 25

# PINS
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_west M4
set pin_depth 0.5
set supply_pin_layer M9

# SCAN
set scan_enable scan_en
set core_chains 15

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_flavours {R L SL}
set repair_flavours_restricted {SL}
set place_density 0.62
set repair_tns 100
set repair_setup_margin 50                  ;# ps kept for the clock tree and routing
set legalize_reach 60                       ;# um
