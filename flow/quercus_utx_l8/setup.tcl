# The derivative keeps every setting of the release, its constraints by mode included.
source flow/quercus_utx/setup.tcl
set design quercus_utx_l8
