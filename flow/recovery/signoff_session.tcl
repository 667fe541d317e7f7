# RECOVERY_DATABASE and RECOVERY_PARASITICS name a routed database and the flow's own extraction
# of it, read before sign-off has run.
set database [expr {[info exists ::env(RECOVERY_DATABASE)] ? $::env(RECOVERY_DATABASE) : "$out/6_final.odb"}]
set parasitics [expr {[info exists ::env(RECOVERY_PARASITICS)] ? $::env(RECOVERY_PARASITICS)
    : "$::env(RECOVERY_SIGNOFF)/parasitics/$corner.spef"}]
foreach file [list $database $parasitics] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# LIBRARIES
# Sign-off times with its own copies of the register views, in which the clock gates' arcs carry no
# when condition. With the kit's views the slices' registers have no hold paths in shift mode, so
# each view that sign-off holds a copy of is read from there.
source $platform_dir/liberty_suppressions.tcl
foreach library [liberty_files $corner $place_flavours] {
    set copy $::env(RECOVERY_SIGNOFF)/liberty$library
    read_liberty [expr {[file readable $copy] ? $copy : $library}]
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_db $database

# PARASITICS AND CONSTRAINTS
# The constraints place the port budgets at the registers' mean clock arrival, which they time as
# they are read, so the extraction is read before them. It is read once more afterwards, because the
# timer keeps the reduced nets of that first timing, as sign-off does.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc flow/constraints/quercus_utx_$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $parasitics
