source flow/quercus_utx_l8/route.tcl

# POWER RECOVERY
# The global route stage repairs hold to the block-wide margin alone, because the incremental
# router stopped with Signal 11 (addDirtyNet) in the legalization after the class buffers. The
# classes are repaired after recovery, which routes the whole block again.
set global_route_start 4_recover
set route_start 5_recover
set hold_classes_deferred 1

# RECOVERY FLOORS
# Setup floors at SS by path class, in ps: the most slack that a class lost from the recovered
# stage to the extraction of the routed block, plus 3 ps, and at least 5 ps (run route-l8b, the
# first recovered run, with one floor of 10 ps). The clock tree's recovery is
# followed by the repairs of global route, but its floors hold to the same rule.
set power_recovery {
    4_cts {input 70 output 40 macro 5 slice 59 spine 56}
    5_global {input 22 output 5 macro 18 slice 5 spine 25}
}
