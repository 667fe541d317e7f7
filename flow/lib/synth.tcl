yosys -import
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(FLOW_BUILD)
file mkdir $out/reports

# LIBRARIES
set libraries [liberty_files SS $synth_flavours]
foreach library $libraries {
    read_liberty -lib $library
}
foreach macro $macros {
    read_liberty -lib $lib_dir/$macro.lib
}

# ELABORATION
read_slang --keep-hierarchy --top $design -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Synchronizers keep their boundary until mapping, so that no register is merged into them
# and the flow can find them again by instance path. The lane slices keep theirs too. Each
# slice's copies of the symbol window and taps then stay apart whatever clock they take, and
# ABC maps every slice on its own, which left the slices more slack at placement than a flat
# mapping.
set kept {}
set slice_instances {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
    set definition [lindex [split $module \$] 0]
    if {$definition in $keep_modules} {
        setattr -mod -set keep_hierarchy 1 $module
        dict lappend kept $definition [string range $module [string length "$definition\$$design."] end]
    }
    if {$definition in $slice_modules} {
        setattr -mod -set keep_hierarchy 1 $module
        lappend slice_instances $module
    }
}

# COARSE
synth -top $design -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full

# Generic gates without the adder map, so that ABC maps the arithmetic for delay
techmap
opt -fast -purge

# REGISTERS
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline [liberty_files SS [lindex $synth_flavours 0]] *SEQ*] {*}$dont_use_args
opt

# LOGIC
set constraints [open $out/1_synth.abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach library $libraries {
    lappend liberty_args -liberty $library
}
# ABC's default script restructures for area with dc2, which folds the prefix adders back into
# ripple chains that no delay target undoes, so the mapping starts from delay-aware choices.
set abc_script "+strash;&get,-n;&st;&dch;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc -D $logic_delay_target -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $out/1_synth.abc.constr
opt_clean -purge

# TIES AND PORTS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
# A level whose floorplan holds each slice in a placement region names every cell of a slice,
# so that the cell keeps its slice's instance path through flattening and the flow finds it by
# name (u_utx.g_slice[3].u_slice.cell_1234). Only the names change.
if {[info exists name_slice_cells] && $name_slice_cells} {
    foreach module $slice_instances {
        yosys cd $module
        yosys rename -enumerate -pattern cell_% t:*
        yosys cd ..
    }
}
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
setundef -zero
check -mapped -assert

# REPORTS
tee -q -o $out/reports/1_synth.stat.txt stat {*}$liberty_args
proc count {selection} {
    llength [split [string trim [tee -q -s result.string select -list {*}$selection]] \n]
}
set cells [count "$design/t:*_ASAP7_75t_*"]
set buffers [count "$design/t:BUF* $design/t:TIE*"]
set registers [count "$design/t:DFF* $design/t:SDF*"]
set area 0.0
foreach line [split [read [set file [open $out/reports/1_synth.stat.txt]]] \n] {
    regexp {Chip area for module '\\?[^']+': ([0-9.]+)} $line -> area
}
close $file
set report [open $out/reports/1_synth.txt w]
puts $report "cells $cells"
puts $report "logic_cells [expr {$cells - $buffers}]"
puts $report "registers $registers"
puts $report "cell_area_um2 $area"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set scopes [open $out/1_synth.scopes.tcl w]
foreach definition $keep_modules {
    puts $scopes [list set scopes($definition) [expr {[dict exists $kept $definition] ? [dict get $kept $definition] : {}}]]
}
close $scopes
