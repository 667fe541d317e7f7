# Revision B is the ECO's function from synthesis on the derivative's floorplan: the top module,
# synthesis, outline, macros, pins, power grid, slice columns, scan and placement are the
# derivative's, so the revision is a drop-in for the chip. Its own settings are those of the
# clock tree, the repairs and the ECO stage after detailed routing.
source flow/quercus_utx_l8/setup.tcl
