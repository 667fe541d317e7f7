source flow/quercus_utx/eco.tcl
