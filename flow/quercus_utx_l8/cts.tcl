source flow/quercus_utx/cts.tcl
