# A range lists its bits in placement order.

# NORTH EDGE, WEST TO EAST
set pin_order(north) {
    grant_data[0:31] grant_valid grant_ready
    fec_data[0:7] fec_valid clk_core fec_ready fec_data[8:15]
}

# SOUTH EDGE, WEST TO EAST
set pin_order(south) {
    dac_xi[0:7]   dac_xq[0:7]   dac_yi[0:7]   dac_yq[0:7]
    dac_xi[8:15]  dac_xq[8:15]  dac_yi[8:15]  dac_yq[8:15]
    dac_xi[16:23] dac_xq[16:23] dac_yi[16:23] dac_yq[16:23]
    dac_xi[24:31] dac_xq[24:31] dac_yi[24:31] dac_yq[24:31]
    dac_burst
    dac_xi[32:39] dac_xq[32:39] dac_yi[32:39] dac_yq[32:39]
    dac_xi[40:47] dac_xq[40:47] dac_yi[40:47] dac_yq[40:47]
    dac_xi[48:55] dac_xq[48:55] dac_yi[48:55] dac_yq[48:55]
    dac_xi[56:63] dac_xq[56:63] dac_yi[56:63] dac_yq[56:63]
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
