source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 941
set cfg_period 8000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports dac_*]

# CLK_CORE: FEC
set core [at_mean_arrival clk_core]
set fec_inputs [get_ports {fec_data* fec_valid grant_data* grant_valid}]
set fec_outputs [get_ports {fec_ready grant_ready}]
set_input_delay {*}$core -min 0 $fec_inputs
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $fec_inputs
set_output_delay {*}$core -min 0 $fec_outputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $fec_outputs

# CLK_CORE: DAC
set_output_delay {*}$core -min 0 [get_ports dac_*]
set_output_delay {*}$core -max [expr {0.35 * $core_period}] [get_ports dac_*]

# CLK_CORE: RECEIVE DSP
set_input_delay {*}$core -min 0 [get_ports freq_*]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports freq_*]

# CLK_CORE: SCAN CHAINS 0 TO 14
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_outputs

# CLK_CFG: REGISTER PORT
set cfg [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_rdata* cfg_ack cfg_err}]
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_input_delay {*}$cfg -max [expr {0.40 * $cfg_period}] $cfg_inputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
set_output_delay {*}$cfg -max [expr {0.40 * $cfg_period}] $cfg_outputs

# CLK_CFG: SCAN CHAIN 15
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -max [expr {0.40 * $cfg_period}] [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -max [expr {0.40 * $cfg_period}] [get_ports {scan_out[15]}]

# RESETS
# Asynchronous assertion into utx_reset_sync: bounded to one core period instead of a port budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Release is synchronized by utx_reset_sync, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CROSSINGS
# Register port toggle handshake: address and data are held while the toggle is synchronized,
# so they must arrive within one core period of the toggle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Held data is captured only after the synchronized toggle, so no hold requirement
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Response toggle with read data held, bounded the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Read data is captured only after the synchronized response toggle, so no hold requirement
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
