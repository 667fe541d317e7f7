source flow/quercus_utx_l8/route.tcl

# POWER RECOVERY
# The global route stage repairs hold to the block-wide margin alone, because the incremental
# router stopped with Signal 11 (addDirtyNet) in the legalization after the class buffers. The
# classes are repaired after recovery, which routes the whole block again.
set global_route_start 4_recover
set route_start 5_recover
set hold_classes_deferred 1
