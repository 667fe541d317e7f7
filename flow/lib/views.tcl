source flow/lib/open.tcl
set corner $::env(VIEW_CORNER)

# One corner a session, because with several loaded the fast view takes the slow corner's
# clock-to-output.
read_libraries [string toupper $corner]
read_db $out/6_final.odb

# The timing model would count the clock ports' driving cell into every arc, so the clocks are
# left out of the drivers in a copy of the functional constraints.
set source [open flow/constraints/quercus_utx_func.sdc]
set constraints [read $source]
close $source
set count [regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count != 1} {
    error "the functional constraints set no driving cell on all inputs"
}
set copy [open $out/6_final_$corner.model.sdc w]
puts -nonewline $copy $constraints
close $copy
set ::clock_tree_built 1
read_sdc $out/6_final_$corner.model.sdc
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/6_final_$corner.lib
