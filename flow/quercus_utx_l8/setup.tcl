# The derivative keeps every setting of the release, its constraints by mode included.
source flow/quercus_utx/setup.tcl
set design quercus_utx_l8

# SYNTHESIS
# The slices' cells keep their instance paths, for the placement regions.
set name_slice_cells 1

# FLOORPLAN
set column_channel 1.0                      ;# um between slice columns
set west_end 5.4                            ;# um west of slice 0's column
set spine_flank 10.0                        ;# um of the spine beside the cluster's halo, each side

# SCAN
set scan_strip 2.0                          ;# um, rows of a column walked in one direction

# REPORTS
set top_wrapper u_utx                       ;# instance of the release's top
