source flow/quercus_utx_l8/cts.tcl

# CLOCK TREE
# The derivative's tree clustered its register sinks ten to a BUFx12 leaf and spent 5.3 mW of
# the workload's power (run signoff-eco1-bdc303e), more than half of it in the leaves behind the
# slice clock gates. Larger clusters give each leaf buffer the load it is sized for.
set clock_tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 60}
if {[info exists ::env(TRIAL_CLOCK_TREE_OPTIONS)]} {
    set clock_tree_options $::env(TRIAL_CLOCK_TREE_OPTIONS)
}

# HOLD
set hold_margin 10                          ;# ps
set input_hold_margin 22                    ;# ps, paths from the input ports
set input_hold_cell BUFx2_ASAP7_75t_R
set input_hold_rounds 4

# POWER RECOVERY
# Setup floors at SS by path class, in ps.
set power_recovery {
    4_cts {input 10 output 10 macro 10 slice 10 spine 10}
    5_global {input 10 output 10 macro 10 slice 10 spine 10}
}
