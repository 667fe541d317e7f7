source flow/quercus_utx_l8/route.tcl

# POWER RECOVERY
# The global route stage repairs hold to the block-wide margin alone, because the incremental
# router stopped with Signal 11 (addDirtyNet) in the legalization after the class buffers. The
# classes are repaired after recovery, which routes the whole block again.
set global_route_start 4_recover
set route_start 5_recover
set hold_classes_deferred 1

# RECOVERY FLOORS
# Setup floors at SS by path class, in ps.
set power_recovery {
    4_cts {input 10 output 10 macro 10 slice 10 spine 10}
    5_global {input 10 output 10 macro 10 slice 10 spine 10}
}
