source flow/quercus_utx/pdn.tcl
