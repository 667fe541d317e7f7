source flow/quercus_utx/cts.tcl

# HOLD
# In run route-l8 the flow read +7.0 ps of hold at FF on the final database and the sign-off run
# -0.3 fs, on the input path fec_data[11] to u_payload_fifo.hold_word[59]: routing and the
# sign-off's extraction took the whole 15 ps margin there. The derivative keeps 22 ps.
set hold_margin 22                          ;# ps, for the difference to extracted parasitics
