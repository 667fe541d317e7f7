source flow/quercus_utx/pin_order.tcl
