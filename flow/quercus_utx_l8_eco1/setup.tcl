source flow/quercus_utx_l8/setup.tcl
