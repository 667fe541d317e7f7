source flow/quercus_utx_l8/cts.tcl
source flow/lib/recovery.tcl

# CLOCK TREE
# The derivative's tree spent 5.3 mW of the workload's power (run signoff-eco1-bdc303e), 3.9 mW
# of it in its 496 BUFx12 leaves. Clusters of up to 20 sinks within 60 um took the tree from 729
# buffers to 538 in a trial on the revision's placement.
set clock_tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 60}
if {[info exists ::env(TRIAL_CLOCK_TREE_OPTIONS)]} {
    set clock_tree_options $::env(TRIAL_CLOCK_TREE_OPTIONS)
}
# Registers farther than this from their leaf buffer get a leaf buffer of their own after the
# tree (recovery.tcl, LEAF SPAN): the farthest clusters of this tree reached 70 um from their
# buffer and 75.1 ps of clock-pin slew at TT (record signoff-988646b). 40 um is two thirds of the
# cluster diameter.
set leaf_span 40                            ;# um

# HOLD
# Margins from the difference between each stage's hold slack at FF and the sign-off's on the
# derivative's endpoints that its repair had to raise (record recovery-baseline): the first
# percentile of that difference plus 3 ps for register paths, the worst difference plus 3 ps at
# global route for input ports and macro pins. Misses after routing are repaired on extracted
# parasitics by the ECO stage.
set hold_margin 11                          ;# ps, scan links and register to register
set hold_class_margins {input 26 macro 23}  ;# ps
set hold_class_cell BUFx2_ASAP7_75t_R
set hold_class_rounds 4
