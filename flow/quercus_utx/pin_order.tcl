# A range lists its bits in placement order.

# NORTH EDGE, WEST TO EAST
set pin_order(north) {
    grant_data[0:31] grant_valid grant_ready
    fec_data[0:7] fec_valid clk_core fec_ready fec_data[8:15]
}

# SOUTH EDGE, WEST TO EAST
# Slice k owns bits 8k to 8k+7 of every rail, and dac_burst stands between the west and east
# slices. The lane count is the width of dac_xi in the design, in bytes.
set lanes 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {dac_xi\[*\]} [$bterm getName]]} {
        incr lanes
    }
}
set lanes [expr {$lanes / 8}]
set pin_order(south) {}
for {set slice 0} {$slice < $lanes} {incr slice} {
    if {$slice == $lanes / 2} {
        lappend pin_order(south) dac_burst
    }
    set low [expr {8 * $slice}]
    foreach rail {xi xq yi yq} {
        lappend pin_order(south) "dac_$rail\[$low:[expr {$low + 7}]\]"
    }
}

# WEST EDGE, NORTH TO SOUTH
set pin_order(west) {
    freq_word[23:0] freq_valid
    rst_core_n
    clk_cfg rst_cfg_n
    cfg_req cfg_write cfg_addr[11:0] cfg_wdata[31:0]
    cfg_ack cfg_err cfg_rdata[31:0]
    test_mode scan_en
    scan_in[0:15] scan_out[0:15]
}
