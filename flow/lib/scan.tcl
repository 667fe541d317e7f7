source flow/lib/open.tcl
source $out/1_synth.scopes.tcl
read_db $out/2_floorplan.odb

# SCAN FLOPS
# scan_replace fails on this kit, so each DFFHQN becomes the SDFH of the same drive and flavour
# directly in the database. SE goes to scan_en now, SI stays open for the stitch after placement.
# Reset synchronizers keep plain flops.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set excluded 0
    foreach scope $scopes(utx_reset_sync) {
        if {[string first "$scope." $name] == 0} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $master "$name.scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
global_connect

set report [open $out/reports/3_scan.txt w]
puts $report "scan_flops $swapped"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr registers $master
    }
}
dict for {master count} $registers {
    puts $report "$master $count"
}
# Reset synchronizers are the only flops left without scan, plain or with an asynchronous reset.
set unscanned 0
dict for {master count} $registers {
    if {![string match SDF* $master]} {
        incr unscanned $count
    }
}
puts $report "unscanned_flops $unscanned"
close $report
save_stage 3_scan
