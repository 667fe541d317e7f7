source flow/lib/open.tcl
source flow/lib/corners.tcl
set mode $::env(HANDOFF_MODE)

read_corner_libraries
read_db $out/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}

# The block's constraints need the sign-off helper script and pick the register nearest the
# mean clock arrival as the reference of every port budget. Read here with the final SPEF and
# written back, they name that register in plain SDC that any timer can read.
set ::clock_tree_built 1
# A derivative reads its base level's constraints, which make passes as the source.
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
