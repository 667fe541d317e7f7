source flow/lib/open.tcl
source flow/quercus_utx_l8_eco1/eco.tcl
source flow/quercus_utx_l8_eco1/procs.tcl
read_db $eco_start_db
set block [ord::get_db_block]

# REFERENCE NAMES
# Each new register takes the name that synthesis of the patched RTL gives it, so that the
# equivalence check pairs it with its reference. Synthesis merges invert_line[1] into done_seen,
# which takes commit_done one cycle later under the same reset.
set file [open $out/1_synth.v]
set reference [read $file]
close $file

proc reference_register {base} {
    global reference
    set pattern "\\\\[string map {[ \\[ ] \\] . \\.} $base](\\\$_\[A-Z0-9_\]+_) "
    set found [regexp -all -inline -- $pattern $reference]
    if {[llength $found] != 2} {
        error "no single register $base in the patched synthesis"
    }
    escaped_name "$base[lindex $found 1]"
}

if {[regexp {u_framer\.invert_line\[1\]\$} $reference]} {
    error "the patched synthesis keeps invert_line\[1\], which the splice takes from done_seen"
}

# NEW CELLS
set added {}

proc add_cell {master scope leaf pins} {
    global block eco_prefix added
    set name "$scope.$eco_prefix$leaf"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name of $master was not created"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    lappend added $inst
    return $output
}

# A new register with its inverted output net. Its data input is connected once its next-state
# logic, which may read that output, is built.
proc add_flop {name} {
    global block eco_flop eco_prefix added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_flop] $name]
    regexp {^(.*)\.([^.]*)$} [plain_name $name] -> scope leaf
    regsub {\$_.*$} $leaf "" leaf
    regsub -all {[^A-Za-z0-9]+} $leaf _ leaf
    set output [odb::dbNet_create $block "$scope.$eco_prefix[string trimright $leaf _]_n"]
    [$inst findITerm QN] connect $output
    lappend added $inst
    return $inst
}

proc flop_output {flop} {
    pin_net $flop QN
}

proc connect_data {flop net} {
    [$flop findITerm D] connect $net
}

proc inverted_output {base} {
    pin_net [find_register $base] QN
}

# CORE RESET
# The new registers take the reset from the nearest net of the core reset's buffer tree whose
# polarity is high in reset. The tree starts at the synchronizer's output cell, the one cell that
# reads both rst_core_n and test_mode, each through its port buffer.
proc buffered_nets {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [pin_net [$iterm getInst] Y]
            }
        }
    }
    return $nets
}

set test_nets [buffered_nets test_mode]
set reset_root ""
foreach net [buffered_nets rst_core_n] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] in $test_nets} {
                set reset_root [pin_net $inst Y]
            }
        }
    }
}
if {$reset_root eq ""} {
    error "no cell joins rst_core_n and test_mode"
}
set reset_nets {}
set pending [list $reset_root 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    lappend reset_nets $net $inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        switch -glob [[$inst getMaster] getName] {
            BUF* { lappend pending [pin_net $inst Y] $inverted }
            INV* { lappend pending [pin_net $inst Y] [expr {!$inverted}] }
        }
    }
}

proc reset_near {register} {
    global reset_nets
    set place [centre $register]
    set best ""
    foreach {net inverted} $reset_nets {
        set driver [net_driver $net]
        if {$inverted && $driver ne ""} {
            set d [distance $place [centre $driver]]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $net]
            }
        }
    }
    if {$best eq ""} {
        error "the core reset tree has no net high in reset"
    }
    lindex $best 1
}

# REGISTER BLOCK
# Registers drive their inverted output (QN), so the new logic works on inverted values where
# that saves a cell.
set performing [inverted_output u_utx.u_regs.perform]
set writing [inverted_output u_utx.acc_write]
set pending_commit [inverted_output u_utx.commit_pending]
set regs_reset [reset_near [find_register u_utx.u_regs.perform]]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [inverted_output "u_utx.acc_addr\[$bit\]"]
}

# Decode of 0x017
set low_ones [add_cell NOR3x1_ASAP7_75t_R u_utx.u_regs select_low [list A $address(0) B $address(1) C $address(2)]]
set address_4 [add_cell INVx1_ASAP7_75t_R u_utx.u_regs select_bit4 [list A $address(4)]]
set middle_zeros [add_cell AND5x1_ASAP7_75t_R u_utx.u_regs select_middle \
    [list A $address(3) B $address(5) C $address(6) D $address(7) E $address(8)]]
set high_bits [add_cell AND4x1_ASAP7_75t_R u_utx.u_regs select_high \
    [list A $address_4 B $address(9) C $address(10) D $address(11)]]
set select_next [add_cell AND3x1_ASAP7_75t_R u_utx.u_regs select_next \
    [list A $low_ones B $middle_zeros C $high_bits]]
set select_flop [add_flop [reference_register u_utx.u_regs.select_invert]]
connect_data $select_flop $select_next
set select [flop_output $select_flop]

# Shadow write, refused while a commit is pending
set pending_true [add_cell INVx1_ASAP7_75t_R u_utx.u_regs pending [list A $pending_commit]]
set not_access [add_cell OR3x1_ASAP7_75t_R u_utx.u_regs write_access [list A $performing B $writing C $select]]
set write [add_cell NOR2x1_ASAP7_75t_R u_utx.u_regs write [list A $not_access B $pending_true]]
set write_n [add_cell OR2x2_ASAP7_75t_R u_utx.u_regs write_n [list A $not_access B $pending_true]]

# The shadow register holds unless written, and clears in reset
foreach bit {0 1 2 3} {
    set flop [add_flop [reference_register "u_utx.shadow_dac_invert\[$bit\]"]]
    set shadow($bit) [flop_output $flop]
    set next_n [add_cell AO22x1_ASAP7_75t_R u_utx.u_regs shadow_mux_$bit \
        [list A1 $write A2 [inverted_output "u_utx.acc_wdata\[$bit\]"] B1 $write_n B2 $shadow($bit)]]
    connect_data $flop [add_cell NOR2x1_ASAP7_75t_R u_utx.u_regs shadow_next_$bit [list A $regs_reset B $next_n]]
}

# Error response: at 0x017 a write is refused while a commit is pending, and nothing else
set error_flop [find_register u_utx.acc_err]
set error_old [pin_net $error_flop D]
set at_invert [add_cell NOR2x1_ASAP7_75t_R u_utx.u_regs error_select [list A $performing B $select]]
set at_invert_n [add_cell OR2x2_ASAP7_75t_R u_utx.u_regs error_select_n [list A $performing B $select]]
set refused [add_cell NOR2x1_ASAP7_75t_R u_utx.u_regs error_refused [list A $writing B $pending_commit]]
[$error_flop findITerm D] disconnect
connect_data $error_flop [add_cell AO22x1_ASAP7_75t_R u_utx.u_regs error_next \
    [list A1 $at_invert A2 $refused B1 $at_invert_n B2 $error_old]]
set touched [list $error_old]

# Read data: the shadow value on a read of 0x017
set write_true [add_cell INVx1_ASAP7_75t_R u_utx.u_regs read_write [list A $writing]]
set not_read [add_cell OR3x1_ASAP7_75t_R u_utx.u_regs read_select [list A $performing B $write_true C $select]]
foreach bit {0 1 2 3} {
    set flop [find_register "u_utx.acc_rdata\[$bit\]"]
    set old [pin_net $flop D]
    set term [add_cell NOR2x1_ASAP7_75t_R u_utx.u_regs read_term_$bit [list A $not_read B $shadow($bit)]]
    [$flop findITerm D] disconnect
    connect_data $flop [add_cell OR2x2_ASAP7_75t_R u_utx.u_regs read_next_$bit [list A $old B $term]]
    lappend touched $old
}

# FRAMER
# The staging register takes the shadow value with the taps. The load line delays done_seen,
# which is invert_line[1], to invert_line[5], which loads the active bits.
set framer_reset [reset_near [find_register u_utx.symbols_load]]
set loading [inverted_output u_utx.symbols_load]
set loading_true [add_cell INVx1_ASAP7_75t_R u_utx.u_framer stage_load [list A $loading]]
foreach bit {0 1 2 3} {
    set flop [add_flop [reference_register "u_utx.u_framer.invert_staged\[$bit\]"]]
    set staged($bit) [flop_output $flop]
    set next_n [add_cell AO22x1_ASAP7_75t_R u_utx.u_framer stage_mux_$bit \
        [list A1 $loading_true A2 $shadow($bit) B1 $loading B2 $staged($bit)]]
    connect_data $flop [add_cell NOR2x1_ASAP7_75t_R u_utx.u_framer stage_next_$bit [list A $framer_reset B $next_n]]
}

set line(1) [inverted_output u_utx.u_framer.done_seen]
foreach stage {2 3 4 5} {
    set flop [add_flop [reference_register "u_utx.u_framer.invert_line\[$stage\]"]]
    set previous $line([expr {$stage - 1}])
    connect_data $flop [add_cell NOR2x1_ASAP7_75t_R u_utx.u_framer line_next_$stage [list A $framer_reset B $previous]]
    set line($stage) [flop_output $flop]
}

set activating [add_cell INVx1_ASAP7_75t_R u_utx.u_framer active_load [list A $line(5)]]
foreach bit {0 1 2 3} {
    set flop [add_flop [reference_register "u_utx.dac_invert\[$bit\]"]]
    set active($bit) [flop_output $flop]
    set next_n [add_cell AO22x1_ASAP7_75t_R u_utx.u_framer active_mux_$bit \
        [list A1 $activating A2 $staged($bit) B1 $line(5) B2 $active($bit)]]
    connect_data $flop [add_cell NOR2x1_ASAP7_75t_R u_utx.u_framer active_next_$bit [list A $framer_reset B $next_n]]
}

# DAC REGISTERS
# One XNOR a bit between the spare stage and the DAC register's gate. The gate reads the spare
# register's inverted output, directly or through buffers, and the XNOR with the inverted mask
# inverts that input exactly when the rail is inverted.
set rails {dac_xi dac_xq dac_yi dac_yq}
set xnors 0
for {set slice 0} {$slice < 8} {incr slice} {
    set scope [escaped_name "u_utx.g_slice\[$slice\].u_slice"]
    foreach rail {0 1 2 3} {
        for {set bit 0} {$bit < 8} {incr bit} {
            set dac [find_register "u_utx.g_slice\[$slice\].u_slice.[lindex $rails $rail]\[$bit\]"]
            set spare [find_register "u_utx.g_slice\[$slice\].u_slice.u_formatter.code_spare\[[expr {8 * $rail + $bit}]\]"]
            set gate [net_driver [pin_net $dac D]]
            set found ""
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [$iterm getNet]
                while {[set driver [net_driver $source]] ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                    set source [pin_net $driver A]
                }
                if {$driver eq $spare} {
                    set found $iterm
                }
            }
            if {$found eq ""} {
                error "no input of the gate ahead of [$dac getName] comes from [$spare getName]"
            }
            set code [$found getNet]
            $found disconnect
            set leaf "[string map {dac_ {}} [lindex $rails $rail]]_$bit"
            $found connect [add_cell $eco_xnor "$scope.u_formatter" invert_$leaf \
                [list A $code B $active($rail)]]
            lappend touched $code
            incr xnors
        }
    }
}

# REPORTS
set kinds [dict create]
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
set report [open $out/reports/eco_1_splice.txt w]
puts $report "cells_added [llength $added]"
puts $report "xnor_gates $xnors"
dict for {master count} $kinds {
    puts $report "$master $count"
}
close $report

set report [open $out/reports/eco_1_splice.registers.txt w]
foreach inst $added {
    if {[$inst findITerm CLK] ne "NULL"} {
        puts $report [$inst getName]
    }
}
close $report

set report [open $out/reports/eco_1_splice.touched.txt w]
foreach net [lsort -unique $touched] {
    puts $report [$net getName]
}
close $report

save_stage eco_1_splice
