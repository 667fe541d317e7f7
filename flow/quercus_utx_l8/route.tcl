source flow/quercus_utx/route.tcl
